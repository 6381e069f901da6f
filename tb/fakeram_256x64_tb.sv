`timescale 1ns/1ps

module fakeram_256x64_tb;

  localparam logic [7:0] CLEARED = 8'h5a;
  localparam logic [7:0] PATTERN = 8'ha7;
  localparam logic [7:0] UNSELECTED = 8'h13;

  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [7:0]  addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] rd_out;
  int          errors = 0;

  fakeram_256x64 dut (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  always #0.5 clk = ~clk;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    errors++;
  endfunction

  // inputs change a tenth of a period after the rising edge
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #0.1;
  endtask

  // the word is on rd_out after the edge that takes the read
  task automatic read_check(input logic [7:0] address, input logic [63:0] expected, input string what);
    access(1'b1, 1'b0, address, '0);
    if (rd_out !== expected) begin
      fail($sformatf("%s: address 0x%02h reads %h, expected %h", what, address, rd_out, expected));
    end
  endtask

  initial begin
    @(posedge clk);
    #0.1;

    // one word cleared among all ones
    for (int address = 0; address < 256; address++) begin
      access(1'b1, 1'b1, 8'(address), '1);
    end
    access(1'b1, 1'b1, CLEARED, '0);
    for (int address = 0; address < 256; address++) begin
      read_check(8'(address), (8'(address) == CLEARED) ? 64'h0 : '1, "after clearing one word");
    end

    // a pattern written over another
    access(1'b1, 1'b1, PATTERN, 64'h0100);
    access(1'b1, 1'b1, PATTERN, 64'h00ff);
    read_check(PATTERN, 64'h00ff, "0x00FF written over 0x0100");

    // no write and an undefined read port with the chip enable low
    access(1'b0, 1'b1, UNSELECTED, 64'h1234);
    if (!$isunknown(rd_out)) begin
      fail($sformatf("rd_out is %h after an edge with the chip enable low, expected undefined", rd_out));
    end
    access(1'b0, 1'b0, UNSELECTED, '0);
    if (!$isunknown(rd_out)) begin
      fail($sformatf("rd_out is %h after a second edge with the chip enable low, expected undefined", rd_out));
    end
    read_check(UNSELECTED, '1, "after a write with the chip enable low");
    read_check(CLEARED, 64'h0, "cleared word read again");

    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
