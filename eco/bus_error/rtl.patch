--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -54,6 +54,12 @@
     return (old & ~mask) | (data & mask);
   endfunction
 
+  // An access to an address without a register gets SLVERR. The flag is taken from the
+  // held address while the response is valid, so it is known from the end of aresetn.
+  function automatic logic mapped(logic [9:0] addr);
+    return (addr == ADDR_ID) | ((addr >= ADDR_COMMIT) & (addr <= ADDR_RECIP)) | (addr[9:3] == ADDR_UE_BLOCK);
+  endfunction
+
   // staging set
   logic                     [9:0]  stage_root;
   logic                     [9:0]  stage_prime;
@@ -90,7 +96,7 @@
   assign s_axi_awready = awready & axi_rst_async_n;
   assign s_axi_wready = wready & axi_rst_async_n;
   assign s_axi_bvalid = bvalid & axi_rst_async_n;
-  assign s_axi_bresp = 2'b00;
+  assign s_axi_bresp = {s_axi_bvalid & ~mapped(write_addr), 1'b0};
 
   assign aw_fire = s_axi_awvalid & s_axi_awready;
   assign w_fire = s_axi_wvalid & s_axi_wready;
@@ -170,7 +176,7 @@
 
   assign s_axi_arready = arready & axi_rst_async_n;
   assign s_axi_rvalid = rvalid & axi_rst_async_n;
-  assign s_axi_rresp = 2'b00;
+  assign s_axi_rresp = {s_axi_rvalid & ~mapped(read_addr), 1'b0};
   assign ar_fire = s_axi_arvalid & s_axi_arready;
   assign rvalid_next = read_waiting | (s_axi_rvalid & ~s_axi_rready);
 
