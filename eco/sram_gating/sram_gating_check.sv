// A macro clock edge with the chip enable low is legal only in a stalled cycle of the macro's
// half. The testbench cannot see a gate that opens too often, because the extra edges clock
// an idle macro, so this check is bound into buffer for the 1.3 runs.
module sram_gating_check (
  input logic       clk,
  input logic       rst_sync_n,
  input logic       scan_en,
  input logic       stall,
  input logic [1:0] working,
  input logic [7:0] chip_enable,
  input logic [7:0] macro_clk
);

  localparam longint unsigned REPORTED_MISSES = 10;

  // The disable term reads the flag after the update of its edge, so the counts also test the
  // reset to start at the same edge as the check.
  logic released = 1'b0;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b1) begin
      released <= 1'b1;
    end
  end

  // edge counts
  longint unsigned cycles = 0;
  longint unsigned edges [8] = '{default: 0};
  longint unsigned misses [8] = '{default: 0};

  always @(posedge clk) begin
    if (released || rst_sync_n === 1'b1) begin
      cycles++;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_macro
    localparam int HALF = i / 4;
    localparam int MACRO = i % 4;

    always @(posedge macro_clk[i]) begin
      if (released || rst_sync_n === 1'b1) begin
        edges[i]++;
      end
    end

    // A stuck gate misses in every idle cycle, so only the first misses of a macro are
    // reported and the rest are counted.
    assert property (@(posedge macro_clk[i]) disable iff (!released || scan_en)
      chip_enable[i] || (working[HALF] && stall))
    else begin
      misses[i]++;
      if (misses[i] <= REPORTED_MISSES) begin
        $error("macro clock edge without chip enable: u_sram h=%0d n=%0d", HALF, MACRO);
      end
    end
  end

  // summary
  final begin
    automatic longint unsigned total = 0;

    for (int i = 0; i < 8; i++) begin
      $display("gated edges macro %0d.%0d: %0d of %0d cycles", i / 4, i % 4, edges[i], cycles);
      total += edges[i];
    end
    $display("gated edges total: %0d over 8 macros, %0d cycles, %.6f edges per cycle",
             total, cycles, cycles == 0 ? 0.0 : real'(total) / real'(cycles));

    for (int i = 0; i < 8; i++) begin
      if (misses[i] != 0) begin
        $error("%0d macro clock edges without chip enable at u_sram h=%0d n=%0d",
               misses[i], i / 4, i % 4);
      end
    end
  end

endmodule

// The clock pins sit in the generate blocks of buffer, and the bind reaches them by name from
// the scope of buffer.
bind buffer sram_gating_check u_sram_gating_check (
  .clk         (clk),
  .rst_sync_n  (rst_sync_n),
  .scan_en     (scan_en),
  .stall       (stall),
  .working     (working),
  .chip_enable (chip_enable),
  .macro_clk   ({g_half[1].g_macro[3].u_sram.macro_clk, g_half[1].g_macro[2].u_sram.macro_clk,
                 g_half[1].g_macro[1].u_sram.macro_clk, g_half[1].g_macro[0].u_sram.macro_clk,
                 g_half[0].g_macro[3].u_sram.macro_clk, g_half[0].g_macro[2].u_sram.macro_clk,
                 g_half[0].g_macro[1].u_sram.macro_clk, g_half[0].g_macro[0].u_sram.macro_clk})
);
