`timescale 1ns / 1ps

// start values and answers of the storage cells in the simulation copy of the cell models
package gate_xcheck;

  localparam int Listed = 10;

  event sample;
  event sample_read;

  int unsigned seed;
  bit seeded;

  // Every instance of a cell model draws the same first $urandom, so the start value is a hash
  // of the instance path and the run's seed instead.
  function automatic int unsigned draw(string path, int index);
    int unsigned hash = 32'h811C9DC5;
    if (!seeded) begin
      seed = $urandom;
      seeded = 1;
    end
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ path[i]) * 32'h0100_0193;
    end
    hash ^= seed ^ (index * 32'h9E37_79B9);
    hash ^= hash >> 16;
    hash *= 32'h85EB_CA6B;
    hash ^= hash >> 13;
    hash *= 32'hC2B2_AE35;
    hash ^= hash >> 16;
    return hash;
  endfunction

  function automatic bit start_bit(string path);
    return draw(path, 0) >> 31;
  endfunction

  function automatic logic [63:0] start_word(string path, int index);
    return {draw(path, 2 * index + 1), draw(path, 2 * index + 2)};
  endfunction

  // answers to one sample
  int registers;
  int unknown_registers;
  string unknown_register_names [$];
  int srams;
  int unknown_srams;
  string unknown_sram_names [$];
  int unknown_read_ports;
  int spare_flops;
  int known_spare_flops;
  string known_spare_flop_names [$];
  int spare_latches;
  int unknown_spare_latches;

  function automatic void clear();
    registers = 0;
    unknown_registers = 0;
    unknown_register_names.delete();
    srams = 0;
    unknown_srams = 0;
    unknown_sram_names.delete();
    unknown_read_ports = 0;
    spare_flops = 0;
    known_spare_flops = 0;
    known_spare_flop_names.delete();
    spare_latches = 0;
    unknown_spare_latches = 0;
  endfunction

  function automatic void answer(string path, logic value);
    registers++;
    if ($isunknown(value)) begin
      unknown_registers++;
      if (unknown_register_names.size() < Listed) begin
        unknown_register_names.push_back(path);
      end
    end
  endfunction

  function automatic void answer_sram(string path, int unknown_words, logic [63:0] read_data);
    srams++;
    unknown_read_ports += $isunknown(read_data);
    if (unknown_words > 0) begin
      unknown_srams++;
      unknown_sram_names.push_back($sformatf("%s (%0d words)", path, unknown_words));
    end
  endfunction

  // read ports alone, in every cycle
  int read_samples;
  int unknown_read_samples;

  function automatic void answer_read(logic [63:0] read_data);
    read_samples++;
    unknown_read_samples += $isunknown(read_data);
  endfunction

  function automatic void answer_spare(string path, logic value, bit flop);
    if (flop) begin
      spare_flops++;
      if (!$isunknown(value)) begin
        known_spare_flops++;
        if (known_spare_flop_names.size() < Listed) begin
          known_spare_flop_names.push_back(path);
        end
      end
    end else begin
      spare_latches++;
      unknown_spare_latches += $isunknown(value);
    end
  endfunction

endpackage

module gate_xcheck_tb;

  localparam int Subcarriers = 12;
  localparam int Users = 2;
  localparam int UeBeats = 4 * Users;
  localparam realtime Skew = 0.1;

  localparam logic [11:0] AddressCommit = 12'h008;
  localparam logic [11:0] AddressStatus = 12'h00C;
  localparam logic [11:0] AddressIrqStatus = 12'h010;
  localparam logic [11:0] AddressIrqEnable = 12'h014;
  localparam logic [11:0] AddressSeq = 12'h020;
  localparam logic [11:0] AddressOccasion = 12'h024;
  localparam logic [11:0] AddressRecip = 12'h028;
  localparam logic [11:0] AddressUe = 12'h040;

  logic        clk;
  logic        rst_n;
  logic        aclk;
  logic        aresetn;
  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic [11:0] smp_tag;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  srs_toa dut (.*);

  // every input is known from time 0, so that only the spares start unknown
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_tag = '0;
    res_ready = 1'b0;
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // aclk rises with every other rising edge of clk
  initial begin
    aclk = 1'b0;
    #0.5 aclk = 1'b1;
    forever #1 aclk = ~aclk;
  end

  // counts of the netlist copy
  int registers;
  int srams;
  int spare_cells;

  initial begin
    if (!$value$plusargs("registers=%d", registers) || !$value$plusargs("srams=%d", srams)
        || !$value$plusargs("spare_cells=%d", spare_cells)) begin
      $display("GATE XCHECK FAIL the counts +registers, +srams and +spare_cells are missing");
      $fatal(1);
    end
  end

  // failure
  bit failed;
  string waiting = "reset";

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $error("%s", reason);
      $display("GATE XCHECK FAIL %s", reason);
      $finish;
    end
  endtask

  initial begin
    #50us;
    fail($sformatf("time-out at %t waiting for %s", $realtime, waiting));
  end

  // registers, latches and SRAMs, read through the hooks of the model copy
  task automatic sample_storage();
    gate_xcheck::clear();
    -> gate_xcheck::sample;
    #0.01;
  endtask

  task automatic print_unknown_registers();
    foreach (gate_xcheck::unknown_register_names[i]) begin
      $display("  unknown register %s", gate_xcheck::unknown_register_names[i]);
    end
    foreach (gate_xcheck::unknown_sram_names[i]) begin
      $display("  unknown SRAM contents %s", gate_xcheck::unknown_sram_names[i]);
    end
  endtask

  task automatic check_storage(string point);
    @(negedge clk);
    #0.1;
    sample_storage();
    if (gate_xcheck::registers != registers || gate_xcheck::srams != srams
        || gate_xcheck::spare_flops + gate_xcheck::spare_latches != spare_cells) begin
      fail($sformatf("%s: %0d registers, %0d SRAMs and %0d spare cells answered, of %0d, %0d and %0d",
                     point, gate_xcheck::registers, gate_xcheck::srams,
                     gate_xcheck::spare_flops + gate_xcheck::spare_latches, registers, srams, spare_cells));
    end
    $display("%s at %t: %0d of %0d registers unknown, %0d of %0d SRAMs with unknown words, %0d read ports unknown",
             point, $realtime, gate_xcheck::unknown_registers, registers, gate_xcheck::unknown_srams, srams,
             gate_xcheck::unknown_read_ports);
    if (gate_xcheck::unknown_registers + gate_xcheck::unknown_srams > 0) begin
      print_unknown_registers();
      fail($sformatf("%s: %0d registers and %0d SRAMs unknown", point,
                     gate_xcheck::unknown_registers, gate_xcheck::unknown_srams));
    end
  endtask

  // output ports, a quarter period after both clk edges, from the first reset release on
  bit checking;

  function automatic string unknown_bits(string name, logic [63:0] value, int width);
    string bits;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        bits = {bits, $sformatf(" %s[%0d]", name, i)};
      end
    end
    return bits;
  endfunction

  function automatic string unknown_ports();
    return {unknown_bits("smp_ready", smp_ready, 1), unknown_bits("res_valid", res_valid, 1),
            unknown_bits("res_data", res_data, 64), unknown_bits("res_last", res_last, 1),
            unknown_bits("s_axi_awready", s_axi_awready, 1), unknown_bits("s_axi_wready", s_axi_wready, 1),
            unknown_bits("s_axi_bvalid", s_axi_bvalid, 1), unknown_bits("s_axi_bresp", s_axi_bresp, 2),
            unknown_bits("s_axi_arready", s_axi_arready, 1), unknown_bits("s_axi_rvalid", s_axi_rvalid, 1),
            unknown_bits("s_axi_rdata", s_axi_rdata, 32), unknown_bits("s_axi_rresp", s_axi_rresp, 2),
            unknown_bits("irq", irq, 1), unknown_bits("scan_out", scan_out, 8)};
  endfunction

  int port_samples;

  task automatic check_ports();
    string bits;
    if (!checking) begin
      return;
    end
    port_samples++;
    bits = unknown_ports();
    if (bits != "") begin
      sample_storage();
      print_unknown_registers();
      fail($sformatf("unknown output at %t:%s (%0d registers unknown)", $realtime, bits,
                     gate_xcheck::unknown_registers));
    end
  endtask

  always @(posedge clk) begin
    #0.25 check_ports();
    #0.5 check_ports();
  end

  // The model leaves a read port unknown after an edge with the chip enable low, which a stalled
  // cycle gives, so the read ports are counted but not judged. A register that takes such data
  // is judged.
  always @(negedge clk) begin
    if (checking) begin
      #0.1 -> gate_xcheck::sample_read;
    end
  end

  // result sink with a random ready
  int beats;
  int lasts;

  always @(posedge clk) begin
    if (checking && res_valid && res_ready) begin
      beats++;
      lasts += res_last;
    end
    #Skew;
    res_ready = checking ? ($urandom_range(9) < 7) : 1'b0;
  end

  task automatic wait_beats(int count);
    waiting = $sformatf("%0d result beats", count);
    while (beats < count) begin
      @(posedge clk);
    end
  endtask

  // AXI4-Lite master
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge aclk);
    #Skew;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    waiting = $sformatf("write to 0x%03h", address);
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      address_done |= s_axi_awready === 1'b1;
      data_done |= s_axi_wready === 1'b1;
      #Skew;
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
    end
    s_axi_bready = 1'b1;
    do @(posedge aclk); while (s_axi_bvalid !== 1'b1);
    #Skew;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(posedge aclk);
    #Skew;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waiting = $sformatf("read of 0x%03h", address);
    do @(posedge aclk); while (s_axi_arready !== 1'b1);
    #Skew;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    do @(posedge aclk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    #Skew;
    s_axi_rready = 1'b0;
  endtask

  task automatic idle_axi();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  endtask

  initial idle_axi();

  // one group: root 1, length 11, two UEs
  task automatic configure();
    axi_write(AddressSeq, {6'd0, 10'd11, 6'd0, 10'd1});
    axi_write(AddressOccasion, {13'd0, 3'(Users - 1), 6'd0, 10'(Subcarriers)});
    axi_write(AddressRecip, 32'd65536);
    axi_write(AddressUe, {12'd0, 4'd0, 4'd0, 12'd0});
    axi_write(AddressUe + 4, {12'd0, 4'd3, 4'd0, 12'd5});
    axi_write(AddressIrqEnable, 32'd3);
  endtask

  task automatic commit();
    axi_write(AddressCommit, 32'd1);
  endtask

  // a write and a read where no register is
  task automatic access_hole(logic [11:0] address);
    logic [31:0] data;
    axi_write(address, 32'hFFFF_FFFF);
    axi_read(address, data);
  endtask

  // one occasion, all samples in tag order
  int accepted;

  task automatic send_occasion();
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int k = 0; k < Subcarriers; k++) begin
        smp_valid = 1'b1;
        smp_data = $urandom;
        smp_tag = {2'(antenna), 10'(k)};
        waiting = "sample ready";
        do @(posedge clk); while (smp_ready !== 1'b1);
        accepted++;
        #Skew;
      end
    end
    smp_valid = 1'b0;
    smp_data = '0;
    smp_tag = '0;
  endtask

  task automatic clear_irq();
    logic [31:0] status;
    waiting = "irq";
    do @(posedge aclk); while (irq !== 1'b1);
    axi_read(AddressIrqStatus, status);
    axi_write(AddressIrqStatus, status);
  endtask

  // resets, asserted between edges for four cycles of their own clock
  task automatic pulse_core_reset();
    #0.3 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    #0.3 aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    #0.3 aresetn = 1'b1;
  endtask

  logic [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets from time 0, released one after the other
    fork
      begin
        repeat (4) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge aclk);
        #0.3 aresetn = 1'b1;
      end
    join
    @(posedge clk);
    checking = 1;
    repeat (8) @(posedge clk);
    check_storage("after reset");

    // one group
    configure();
    access_hole(12'hFFC);
    commit();
    axi_read(AddressStatus, value);
    check_storage("configured");
    beats = 0;
    send_occasion();
    wait_beats(UeBeats);
    clear_irq();
    check_storage("first group");

    // rst_n alone while the next occasion streams in and the one before computes
    send_occasion();
    accepted = 0;
    fork
      send_occasion();
      begin
        wait (accepted == Subcarriers);
        pulse_core_reset();
      end
    join_any
    disable fork;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_tag = '0;
    commit();
    beats = 0;
    send_occasion();
    wait_beats(UeBeats);
    clear_irq();
    check_storage("rst_n alone");

    // aresetn alone during a write while a group computes
    beats = 0;
    send_occasion();
    fork
      axi_write(AddressUe, 32'h0003_0007);
      begin
        @(posedge aclk);
        pulse_axi_reset();
      end
    join_any
    disable fork;
    idle_axi();
    wait_beats(UeBeats);
    configure();
    access_hole(12'h004);
    commit();
    beats = 0;
    send_occasion();
    wait_beats(UeBeats);
    clear_irq();
    check_storage("aresetn alone");

    repeat (20) @(posedge clk);
    check_storage("end");

    // the run means something only while the spares still hold their unknown start
    if (gate_xcheck::known_spare_flops > 0) begin
      fail($sformatf("%0d spare flops are known at the end, the first %s", gate_xcheck::known_spare_flops,
                     gate_xcheck::known_spare_flop_names[0]));
    end
    if (lasts == 0) begin
      fail("no result beat carried res_last");
    end
    $display("%0d of %0d spare flops and %0d of %0d spare clock-gate latches unknown at the end",
             gate_xcheck::spare_flops - gate_xcheck::known_spare_flops, gate_xcheck::spare_flops,
             gate_xcheck::unknown_spare_latches, gate_xcheck::spare_latches);
    $display("%0d port samples; SRAM read ports unknown in %0d of %0d samples", port_samples,
             gate_xcheck::unknown_read_samples, gate_xcheck::read_samples);
    $display("GATE XCHECK PASS");
    $finish;
  end

endmodule
