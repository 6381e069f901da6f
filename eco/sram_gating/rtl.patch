--- a/rtl/buffer.sv
+++ b/rtl/buffer.sv
@@ -209,14 +209,17 @@
       assign chip_enable[4 * h + n] = enable[n] & ~(working[h] & stall);
       assign read_enable[4 * h + n] = chip_enable[4 * h + n] & working[h] & ~write_enable;
 
+      // the macro's clock is gated by its own bit of the registered enable, not by the chip
+      // enable, which carries the late stall term; a stalled access keeps its edge
       sram_256x64 u_sram (
-        .clk     (clk),
-        .scan_en (scan_en),
-        .ce      (chip_enable[4 * h + n]),
-        .we      (write_enable),
-        .addr    (address),
-        .wdata   (data),
-        .rdata   (macro_data[4 * h + n])
+        .clk          (clk),
+        .scan_en      (scan_en),
+        .clock_enable (enable[n]),
+        .ce           (chip_enable[4 * h + n]),
+        .we           (write_enable),
+        .addr         (address),
+        .wdata        (data),
+        .rdata        (macro_data[4 * h + n])
       );
     end
   end
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,6 +1,7 @@
 module sram_256x64 (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        clock_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -12,8 +13,21 @@
   logic chip_enable;
   assign chip_enable = ce & ~scan_en;
 
-  fakeram_256x64 u_macro (
+  // The macro is clocked only in a cycle with its bit of the registered enable set, which
+  // covers every access and every stalled access. The gate follows the other gates while
+  // scan shifts, so the macro sees the shift clock with its chip enable low. A macro whose
+  // clock is gated holds its read data.
+  logic macro_clk;
+
+  sram_clock_gate u_clock_gate (
     .clk     (clk),
+    .en      (clock_enable),
+    .scan_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sram_clock_gate.sv
+++ b/rtl/sram_clock_gate.sv
@@ -0,0 +1,18 @@
+// the clock gate of one macro, sized for the macro's clock pin rather than for a group of
+// registers: an ICGx4DC keeps the pin's transition well inside the macro view's limit at the
+// slow corner, where the register gates' ICGx2 comes near it
+module sram_clock_gate (
+  input  logic clk,
+  input  logic en,
+  input  logic scan_en,
+  output logic gclk
+);
+
+  ICGx4DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (en),
+    .SE   (scan_en),
+    .GCLK (gclk)
+  );
+
+endmodule
