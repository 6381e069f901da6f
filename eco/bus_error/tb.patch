--- a/tb/srs_toa_tb.sv
+++ b/tb/srs_toa_tb.sv
@@ -174,6 +174,7 @@
   bit read_waiting = 1'b0;
   logic [1:0] waiting_bresp;
   logic [31:0] waiting_rdata;
+  logic [1:0] waiting_rresp;
 
   always @(posedge clk) begin
     cycle = edge_index();
@@ -264,17 +265,30 @@
         fail($sformatf("AXI outputs awready %b wready %b bvalid %b arready %b rvalid %b irq %b at aclk edge %0d of the AXI reset",
                        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, axi_release_edges));
       end
+      if ({s_axi_bresp, s_axi_rresp} !== 4'b0) begin
+        fail($sformatf("bresp %b rresp %b at aclk edge %0d of the AXI reset", s_axi_bresp, s_axi_rresp, axi_release_edges));
+      end
       response_waiting = 1'b0;
       read_waiting = 1'b0;
     end else begin
       if (checks_armed && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
         fail("unknown AXI handshake output or irq");
       end
+      if (checks_armed && $isunknown({s_axi_bresp, s_axi_rresp})) begin
+        fail($sformatf("unknown response (bresp %b, rresp %b)", s_axi_bresp, s_axi_rresp));
+      end
+      if (s_axi_bresp[0] !== 1'b0 || s_axi_rresp[0] !== 1'b0) begin
+        fail($sformatf("bit 0 of a response is set (bresp %b, rresp %b)", s_axi_bresp, s_axi_rresp));
+      end
+      if ((s_axi_bvalid !== 1'b1 && s_axi_bresp !== 2'b00) || (s_axi_rvalid !== 1'b1 && s_axi_rresp !== 2'b00)) begin
+        fail($sformatf("response set with its valid low (bvalid %b bresp %b, rvalid %b rresp %b)", s_axi_bvalid, s_axi_bresp,
+                       s_axi_rvalid, s_axi_rresp));
+      end
       if (response_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== waiting_bresp)) begin
         fail("bvalid or bresp changed before the response was taken");
       end
-      if (read_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== waiting_rdata)) begin
-        fail("rvalid or rdata changed before the read data was taken");
+      if (read_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== waiting_rdata || s_axi_rresp !== waiting_rresp)) begin
+        fail("rvalid, rdata or rresp changed before the read data was taken");
       end
       aw_taken = s_axi_awvalid && s_axi_awready;
       w_taken = s_axi_wvalid && s_axi_wready;
@@ -291,6 +305,7 @@
       read_waiting = s_axi_rvalid && !s_axi_rready;
       waiting_bresp = s_axi_bresp;
       waiting_rdata = s_axi_rdata;
+      waiting_rresp = s_axi_rresp;
     end
     if (irq !== last_irq && checks_armed) begin
       irq_changes++;
@@ -312,6 +327,16 @@
     end
   end
 
+  // The flags are read a moment after any change, so that a valid and its flag falling in
+  // different delta cycles of one reset do not fail the run.
+  always @(s_axi_bvalid or s_axi_bresp or s_axi_rvalid or s_axi_rresp) begin
+    #(drive_ns / 8.0);
+    if (checks_armed && ((s_axi_bvalid !== 1'b1 && s_axi_bresp !== 2'b00) || (s_axi_rvalid !== 1'b1 && s_axi_rresp !== 2'b00))) begin
+      fail($sformatf("response set between edges with its valid low (bvalid %b bresp %b, rvalid %b rresp %b)", s_axi_bvalid,
+                     s_axi_bresp, s_axi_rvalid, s_axi_rresp));
+    end
+  end
+
   task automatic clk_step();
     @(clk_tick);
     #(drive_ns);
@@ -951,8 +976,9 @@
             fail($sformatf("write response %0d of %0d missing", received + 1, count));
           end
           if (b_taken && axi_epoch == epoch) begin
-            if (taken_bresp !== 2'b00) begin
-              fail($sformatf("write to 0x%03h answered with bresp %b", write_list[received].addr, taken_bresp));
+            if (taken_bresp !== expected_resp(write_list[received].addr)) begin
+              fail($sformatf("write to 0x%03h answered with bresp %b, expected %b", write_list[received].addr, taken_bresp,
+                             expected_resp(write_list[received].addr)));
             end
             if (received >= write_aw_edge.size() || received >= write_w_edge.size()) begin
               fail($sformatf("write response to 0x%03h before its address and data were taken", write_list[received].addr));
@@ -1006,8 +1032,12 @@
             fail($sformatf("read data %0d of %0d missing", received + 1, count));
           end
           if (r_taken && axi_epoch == epoch) begin
-            if (taken_rresp !== 2'b00) begin
-              fail($sformatf("read of 0x%03h answered with rresp %b", read_list[received], taken_rresp));
+            if (taken_rresp !== expected_resp(read_list[received])) begin
+              fail($sformatf("read of 0x%03h answered with rresp %b, expected %b", read_list[received], taken_rresp,
+                             expected_resp(read_list[received])));
+            end
+            if (!has_register(read_list[received]) && taken_rdata !== 32'h0) begin
+              fail($sformatf("read of 0x%03h, where no register is, returned %h", read_list[received], taken_rdata));
             end
             if (received >= read_ar_edge.size()) begin
               fail($sformatf("read data for 0x%03h before its address was taken", read_list[received]));
@@ -1080,6 +1110,31 @@
     return 32'h0;
   endfunction
 
+  // address classes of release 1.1, by bits [11:2] alone
+  function automatic bit has_register(logic [11:0] addr);
+    return addr[11:2] == ADDR_ID[11:2] || (addr[11:2] >= ADDR_COMMIT[11:2] && addr[11:2] <= ADDR_RECIP[11:2]) ||
+           (addr[11:2] >= ADDR_UE[11:2] && addr[11:2] < ADDR_UE[11:2] + 8);
+  endfunction
+
+  function automatic logic [1:0] expected_resp(logic [11:0] addr);
+    return has_register(addr) ? 2'b00 : 2'b10;
+  endfunction
+
+  // 0x004, 0x02C to 0x03C and 0x060 to 0xFFC, with random bits [1:0]
+  function automatic logic [11:0] random_hole();
+    int pick;
+    logic [11:0] addr;
+    pick = random_below(8);
+    if (pick == 0) begin
+      addr = 12'h004;
+    end else if (pick == 1) begin
+      addr = 12'h02c + 12'(4 * random_below(5));
+    end else begin
+      addr = 12'h060 + 12'(4 * random_below(1000));
+    end
+    return addr | 12'(random_below(4));
+  endfunction
+
   // resets
   task automatic assert_core_reset();
     rst_n = 1'b0;
@@ -1098,6 +1153,9 @@
     if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'b0) begin
       fail("an AXI ready or valid output or irq still high after aresetn was asserted");
     end
+    if ({s_axi_bresp, s_axi_rresp} !== 4'b0) begin
+      fail($sformatf("bresp %b rresp %b after aresetn was asserted", s_axi_bresp, s_axi_rresp));
+    end
   endtask
 
   task automatic assert_both_resets();
@@ -1110,6 +1168,9 @@
     if ({smp_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 8'b0) begin
       fail("a ready or valid output or irq still high after both resets were asserted");
     end
+    if ({s_axi_bresp, s_axi_rresp} !== 4'b0) begin
+      fail($sformatf("bresp %b rresp %b after both resets were asserted", s_axi_bresp, s_axi_rresp));
+    end
   endtask
 
   // the master is reset with the slave
@@ -1618,6 +1679,30 @@
       commit();
     end
     $display("reset_core: rst_n 0 to 7 cycles after the last beat, the group done event was recorded %0d times of 8", recorded);
+
+    activity = "reset_core: rst_n during a write and a read without a register";
+    fork
+      begin
+        write_list.delete();
+        write_list.push_back(write_entry_t'({12'h034, 32'h0000_0001, 4'hf}));
+        axi_write_run(3, 0, 100);
+      end
+      begin
+        read_list.delete();
+        read_list.push_back(12'h7f2);
+        axi_read_run(0, 30);
+      end
+      begin
+        align_phase(1);
+        core_reset_pulse(4);
+      end
+    join
+    watch_samples = 1'b0;
+    if (write_b_edge.size() != 1 || read_data.size() != 1) begin
+      fail("an access without a register did not complete across rst_n");
+    end
+    settle();
+    check_register(ADDR_STATUS, 32'hff07, 32'h0, "STATUS after rst_n with a write without a register");
   endtask
 
   // aresetn alone
@@ -1632,6 +1717,8 @@
     int dropped = 0;
     real lead_time;
     logic [31:0] value;
+    int address_edge = -1;
+    int data_edge = -1;
     watchdog_limit = 300000;
     load_case("small", 1'b0);
     program_set(0, 1'b1);
@@ -1846,6 +1933,152 @@
     end
     $display("reset_axi: aresetn 50 ps before edges 1 to %0d after the COMMIT request: %0d commits copied, %0d dropped",
              latency + 3, copied, dropped);
+
+    activity = "reset_axi: write and read without a register cut by aresetn with their responses waiting";
+    fork
+      begin
+        write_list.delete();
+        write_list.push_back(write_entry_t'({12'hffc, 32'hffff_ffff, 4'hf}));
+        axi_write_run(0, 0, 0);
+      end
+      begin
+        read_list.delete();
+        read_list.push_back(12'h005);
+        axi_read_run(0, 0);
+      end
+      begin
+        while (!(response_waiting && read_waiting)) begin
+          aclk_step();
+        end
+        #(period_ns * (0.05 + 0.8 * real'(random_below(1000)) / 1000.0));
+        assert_axi_reset();
+        repeat (4) aclk_step();
+        release_axi_reset();
+      end
+    join
+    if (write_b_edge.size() != 0 || read_data.size() != 0) begin
+      fail("an access cut by aresetn was answered");
+    end
+    repeat (16) begin
+      aclk_step();
+      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
+        fail("a response appeared after aresetn with no access made");
+      end
+    end
+
+    // nothing of the cut accesses may show in the next ones
+    fork
+      axi_write(ADDR_IRQ_ENABLE, 32'h3);
+      check_register(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after accesses without a register cut by aresetn");
+    join
+    check_register(ADDR_IRQ_ENABLE, 32'hffff_ffff, 32'h3, "IRQ_ENABLE after accesses without a register cut by aresetn");
+
+    activity = "reset_axi: write and read without a register as the first accesses after aresetn";
+    assert_axi_reset();
+    repeat (4) aclk_step();
+    release_axi_reset();
+    fork
+      begin
+        write_list.delete();
+        write_list.push_back(write_entry_t'({12'h061, 32'hffff_ffff, 4'hf}));
+        axi_write_run(0, 0, 100);
+      end
+      begin
+        read_list.delete();
+        read_list.push_back(12'h03c);
+        axi_read_run(0, 100);
+      end
+    join
+    if (write_b_edge.size() != 1 || read_data.size() != 1) begin
+      fail("an access without a register offered in the first aclk cycle after aresetn did not complete");
+    end
+    for (int index = 0; index < 12; index++) begin
+      check_register(staged_address(index), 32'hffff_ffff, 32'h0, "staging register after the first write after aresetn");
+    end
+
+    // The write is kept on the bus through the reset, as the Release 1.1 table allows, so the
+    // master is not reset here.
+    activity = "reset_axi: write without a register held behind a COMMIT across aresetn";
+    program_set(1 - armed_set, 1'b0);
+    requests = commit_history.size();
+    fork
+      begin
+        write_list.delete();
+        write_list.push_back(write_entry_t'({ADDR_COMMIT, 32'h1, 4'hf}));
+        axi_write_run(0, 0, 100);
+      end
+      begin
+        while (write_aw_edge.size() == 0 || write_w_edge.size() == 0 || commit_history.size() == requests) begin
+          aclk_step();
+        end
+        aclk_step();
+        s_axi_awvalid = 1'b1;
+        s_axi_awaddr = 12'h030;
+        s_axi_wvalid = 1'b1;
+        s_axi_wdata = 32'h1;
+        s_axi_wstrb = 4'hf;
+        aclk_step();
+        if (write_b_edge.size() != 0) begin
+          fail("the COMMIT was answered before the planned aresetn");
+        end
+        assert_axi_reset();
+        repeat (4) aclk_step();
+        aresetn = 1'b1;
+      end
+    join
+    while (address_edge < 0 || data_edge < 0) begin
+      @(aclk_tick);
+      if (aw_taken) begin
+        address_edge = axi_release_edges;
+      end
+      if (w_taken) begin
+        data_edge = axi_release_edges;
+      end
+      if (axi_release_edges > AXI_TIMEOUT) begin
+        fail("the write held across aresetn was not taken");
+      end
+      #(drive_ns);
+      if (address_edge >= 0) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_edge >= 0) begin
+        s_axi_wvalid = 1'b0;
+      end
+    end
+    if (address_edge <= QUIET_EDGES || data_edge <= QUIET_EDGES) begin
+      fail($sformatf("write held across aresetn taken at edges %0d and %0d after the release", address_edge, data_edge));
+    end
+    s_axi_bready = 1'b1;
+    do begin
+      @(aclk_tick);
+      if (axi_release_edges > 2 * AXI_TIMEOUT) begin
+        fail("no response to the write held across aresetn");
+      end
+    end while (!b_taken);
+    if (taken_bresp !== 2'b10) begin
+      fail($sformatf("write to 0x030 held across aresetn answered with bresp %b", taken_bresp));
+    end
+    #(drive_ns);
+    s_axi_bready = 1'b0;
+    axi_read(ADDR_STATUS, value);
+    if (value[1] !== 1'b0 || value[0] !== 1'b1) begin
+      fail($sformatf("STATUS %h after aresetn cut a commit with a write held behind it", value));
+    end
+    if (int'(value[15:8]) == (armed_count + 1) % 256) begin
+      armed_set = 1 - armed_set;
+      armed_count = int'(value[15:8]);
+      $display("reset_axi: the COMMIT ahead of the held write was copied before aresetn");
+    end else if (int'(value[15:8]) == armed_count) begin
+      $display("reset_axi: the COMMIT ahead of the held write was dropped by aresetn");
+    end else begin
+      fail($sformatf("commit count %0d after aresetn, expected %0d or %0d", value[15:8], armed_count, armed_count + 1));
+    end
+    for (int index = 0; index < 12; index++) begin
+      check_register(staged_address(index), 32'hffff_ffff, 32'h0, "staging register after the write held across aresetn");
+    end
+    armed_known(armed_set, armed_count);
+    stream_occasion(0, 0);
+    wait_groups(20000);
   endtask
 
   // both resets
@@ -1969,6 +2202,8 @@
     int target;
     int earlier = 0;
     int later = 0;
+    int count_before;
+    logic [11:0] holes [4] = '{12'h004, 12'h02e, 12'h060, 12'hfff};
     logic [31:0] value;
     watchdog_limit = 400000;
     load_case("commit", 1'b1);
@@ -2084,6 +2319,37 @@
       stream_occasion(0, 0);
       wait_groups(20000);
     end
+
+    // the write behind the COMMIT carries a commit request, which must not count
+    activity = "commit: write without a register held behind a pending COMMIT";
+    for (int trial = 0; trial < 4; trial++) begin
+      wait_groups(20000);
+      target = 1 - finished[$].sets[finished[$].chosen];
+      axi_read(ADDR_STATUS, value);
+      count_before = int'(value[15:8]);
+      program_set(target, 1'b0);
+      write_list.delete();
+      write_list.push_back(write_entry_t'({ADDR_COMMIT, 32'h1, 4'hf}));
+      write_list.push_back(write_entry_t'({holes[trial], 32'h1, 4'hf}));
+      axi_write_run((trial == 2) ? 2 : (trial == 3) ? -2 : 0, 0, (trial % 2 == 0) ? 100 : 20);
+      if (write_b_edge.size() != 2) begin
+        fail($sformatf("COMMIT and the write to 0x%03h behind it completed %0d of 2", holes[trial], write_b_edge.size()));
+      end
+      if (write_aw_edge[1] <= write_b_edge[0] || write_w_edge[1] <= write_b_edge[0]) begin
+        fail($sformatf("write to 0x%03h taken at edges %0d and %0d, not after the COMMIT response at %0d", holes[trial],
+                       write_aw_edge[1], write_w_edge[1], write_b_edge[0]));
+      end
+      axi_read(ADDR_STATUS, value);
+      if (value[1:0] !== 2'b01 || int'(value[15:8]) != (count_before + 1) % 256) begin
+        fail($sformatf("STATUS %h after a COMMIT with a write to 0x%03h behind it, expected commit count %0d", value,
+                       holes[trial], (count_before + 1) % 256));
+      end
+      stream_occasion(0, 0);
+      wait_groups(20000);
+      if (finished[$].sets[finished[$].chosen] != target) begin
+        fail($sformatf("the group after a COMMIT with a write to 0x%03h behind it used the earlier set", holes[trial]));
+      end
+    end
   endtask
 
   // limit cases
@@ -2249,6 +2515,7 @@
 
   // register interface
   logic [31:0] shadow [64];
+  logic [31:0] expected_word [1024];
 
   function automatic logic [11:0] staged_address(int index);
     logic [11:0] addresses [12] = '{ADDR_SEQ, ADDR_OCCASION, ADDR_RECIP, ADDR_IRQ_ENABLE, 12'h040, 12'h044, 12'h048,
@@ -2285,6 +2552,9 @@
     logic [31:0] old_value;
     int written;
     int same_cycle = 0;
+    int same_hole_write = 0;
+    int same_hole_read = 0;
+    logic [11:0] fixed [6] = '{ADDR_ID, ADDR_COMMIT, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_GROUP_COUNT, ADDR_TAG_ERRORS};
     watchdog_limit = 200000;
     load_case("small", 1'b0);
     staging_set = -2;
@@ -2477,6 +2747,139 @@
     check_irq(1'b0, "both bits cleared");
     check_counts(2, 1, "at the end");
     check_register(ADDR_STATUS, 32'hffff_ffff, 32'h0101, "STATUS at the end");
+
+    // both IRQ_STATUS bits set, so that a write that reaches them clears one
+    activity = "axi: every word address";
+    stream_occasion(0, 0);
+    wait_groups(20000);
+    send_range(1, 0, 4);
+    send_sample(sample_word(1, 5));
+    settle();
+    write_list.delete();
+    for (int index = 0; index < 12; index++) begin
+      addr = staged_address(index) | 12'(random_below(4));
+      data = next_random();
+      write_list.push_back(write_entry_t'({addr, data, 4'hf}));
+      shadow_write(addr, data, 4'hf);
+    end
+    axi_write_run(0, 0, 100);
+    check_shadow("after writes to register aliases");
+    for (int word = 0; word < 1024; word++) begin
+      expected_word[word] = 32'h0;
+    end
+    expected_word[ADDR_ID[11:2]] = ID_VALUE;
+    expected_word[ADDR_STATUS[11:2]] = 32'h0101;
+    expected_word[ADDR_IRQ_STATUS[11:2]] = 32'h3;
+    expected_word[ADDR_GROUP_COUNT[11:2]] = 32'h3;
+    expected_word[ADDR_TAG_ERRORS[11:2]] = 32'h2;
+    for (int index = 0; index < 12; index++) begin
+      addr = staged_address(index);
+      expected_word[addr[11:2]] = shadow[addr[7:2]] & register_mask(addr);
+    end
+    read_list.delete();
+    for (int word = 0; word < 1024; word++) begin
+      read_list.push_back({10'(word), 2'(random_below(4))});
+    end
+    axi_read_run(10, 70);
+    if (read_data.size() != 1024) begin
+      fail("the reads of every word address did not complete");
+    end
+    foreach (read_data[index]) begin
+      if (read_data[index] !== expected_word[index]) begin
+        fail($sformatf("0x%03h reads %h, expected %h", read_list[index], read_data[index], expected_word[index]));
+      end
+    end
+
+    activity = "axi: writes without a register and to read-only registers";
+    write_list.delete();
+    for (int word = 0; word < 1024; word++) begin
+      addr = {10'(word), 2'(random_below(4))};
+      if (!has_register(addr)) begin
+        write_list.push_back(write_entry_t'({addr, next_random(), 4'hf}));
+      end
+    end
+    foreach (fixed[index]) begin
+      if (fixed[index] != ADDR_COMMIT && fixed[index] != ADDR_IRQ_STATUS) begin
+        write_list.push_back(write_entry_t'({fixed[index] | 12'(random_below(4)), next_random(), 4'hf}));
+      end
+    end
+    axi_write_run(0, 10, 70);
+    if (write_b_edge.size() != write_list.size()) begin
+      fail($sformatf("%0d of %0d writes without a register or to read-only registers completed", write_b_edge.size(),
+                     write_list.size()));
+    end
+    check_shadow("after writes without a register");
+    foreach (fixed[index]) begin
+      check_register(fixed[index], 32'hffff_ffff, expected_word[fixed[index][11:2]], "after writes without a register");
+    end
+
+    activity = "axi: accesses with and without a register back to back";
+    for (int pass = 0; pass < 2; pass++) begin
+      write_list.delete();
+      for (int index = 0; index < 32; index++) begin
+        if (random_below(2) == 0) begin
+          write_list.push_back(write_entry_t'({random_hole(), next_random(), 4'hf}));
+        end else begin
+          addr = staged_address(random_below(12)) | 12'(random_below(4));
+          data = next_random();
+          write_list.push_back(write_entry_t'({addr, data, 4'(random_below(16))}));
+          shadow_write(addr, data, write_list[index].strb);
+        end
+      end
+      read_list.delete();
+      for (int index = 0; index < 32; index++) begin
+        read_list.push_back((random_below(2) == 0) ? random_hole() : fixed[random_below(6)] | 12'(random_below(4)));
+      end
+      fork
+        axi_write_run(0, 30 * pass, 100 - 50 * pass);
+        axi_read_run(30 * pass, 100 - 50 * pass);
+      join
+      if (write_b_edge.size() != 32 || read_data.size() != 32) begin
+        fail("accesses with and without a register did not complete");
+      end
+      foreach (read_data[index]) begin
+        if (read_data[index] !== expected_word[read_list[index][11:2]]) begin
+          fail($sformatf("0x%03h reads %h between accesses without a register, expected %h", read_list[index], read_data[index],
+                         expected_word[read_list[index][11:2]]));
+        end
+      end
+      check_shadow("after accesses with and without a register");
+    end
+
+    activity = "axi: read and write in the same cycle, one without a register";
+    for (int trial = 0; trial < 8; trial++) begin
+      write_list.delete();
+      read_list.delete();
+      addr = staged_address(random_below(12));
+      data = next_random();
+      if (trial % 2 == 0) begin
+        write_list.push_back(write_entry_t'({random_hole(), data, 4'hf}));
+        read_list.push_back(addr);
+      end else begin
+        write_list.push_back(write_entry_t'({addr, data, 4'hf}));
+        read_list.push_back(random_hole());
+        shadow_write(addr, data, 4'hf);
+      end
+      fork
+        axi_write_run(0, 0, 100);
+        axi_read_run(0, 100);
+      join
+      if (read_ar_edge[0] == write_aw_edge[0]) begin
+        if (trial % 2 == 0) begin
+          same_hole_write++;
+        end else begin
+          same_hole_read++;
+        end
+      end
+      if (trial % 2 == 0 && read_data[0] !== (shadow[addr[7:2]] & register_mask(addr))) begin
+        fail($sformatf("0x%03h read with a write to 0x%03h returned %h", addr, write_list[0].addr, read_data[0]));
+      end
+    end
+    if (same_hole_write == 0 || same_hole_read == 0) begin
+      fail($sformatf("reads with a write without a register in the same cycle: %0d, the reverse: %0d", same_hole_write,
+                     same_hole_read));
+    end
+    check_shadow("after reads and writes in the same cycle");
   endtask
 
   initial begin
--- a/tb/srs_toa_xcheck_tb.sv
+++ b/tb/srs_toa_xcheck_tb.sv
@@ -104,6 +104,10 @@
       check("s_axi_arready", s_axi_arready);
       check("s_axi_rvalid", s_axi_rvalid);
       check("irq", irq);
+      for (int i = 0; i < 2; i++) begin
+        check($sformatf("s_axi_bresp[%0d]", i), s_axi_bresp[i]);
+        check($sformatf("s_axi_rresp[%0d]", i), s_axi_rresp[i]);
+      end
       for (int i = 0; i < 8; i++) begin
         check($sformatf("scan_out[%0d]", i), scan_out[i]);
       end
@@ -132,6 +136,9 @@
   endtask
 
   // AXI4-Lite master
+  logic [1:0] bresp;
+  logic [1:0] rresp;
+
   task automatic axi_write(logic [11:0] address, logic [31:0] data);
     bit address_done;
     bit data_done;
@@ -160,6 +167,7 @@
     end
     s_axi_bready = 1'b1;
     do @(posedge aclk); while (s_axi_bvalid !== 1'b1);
+    bresp = s_axi_bresp;
     #Skew;
     s_axi_bready = 1'b0;
   endtask
@@ -177,6 +185,7 @@
     s_axi_rready = 1'b1;
     do @(posedge aclk); while (s_axi_rvalid !== 1'b1);
     data = s_axi_rdata;
+    rresp = s_axi_rresp;
     #Skew;
     s_axi_rready = 1'b0;
   endtask
@@ -195,6 +204,19 @@
     axi_write(AddressCommit, 32'd1);
   endtask
 
+  // a write and a read where no register is, answered SLVERR and read as 0
+  task automatic access_hole(logic [11:0] address);
+    logic [31:0] data;
+    axi_write(address, 32'hFFFF_FFFF);
+    if (bresp !== 2'b10) begin
+      fail($sformatf("write to 0x%03h answered with bresp %b", address, bresp));
+    end
+    axi_read(address, data);
+    if (rresp !== 2'b10 || data !== 32'd0) begin
+      fail($sformatf("read of 0x%03h answered with rresp %b and data %h", address, rresp, data));
+    end
+  endtask
+
   // one occasion, all 2M samples in tag order
   int accepted;
 
@@ -297,7 +319,8 @@
     scan_in = '0;
     checking = 1;
 
-    // one group after both resets
+    // one group after both resets, after an access without a register
+    access_hole(12'hFFC);
     configure();
     commit();
     axi_read(AddressStatus, value);
@@ -348,6 +371,7 @@
     join_any
     disable fork;
     idle_axi();
+    access_hole(12'h004);
     wait_beats(UeBeats);
     configure();
     commit();
