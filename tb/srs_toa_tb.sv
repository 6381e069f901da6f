`timescale 1ns/1ps

module srs_toa_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_GROUP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_TAG_ERRORS = 12'h01c;
  localparam logic [11:0] ADDR_SEQ = 12'h020;
  localparam logic [11:0] ADDR_OCCASION = 12'h024;
  localparam logic [11:0] ADDR_RECIP = 12'h028;
  localparam logic [11:0] ADDR_UE = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5352_5401;

  localparam int UE_CYCLES_LIMIT = 6560;
  localparam int GROUP_CYCLES_LIMIT = 500000;
  localparam int QUIET_EDGES = 5;
  localparam int CONFIG_DEPTH = 64;
  localparam int SAMPLE_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 8192;
  localparam int LATENCY_DEPTH = 5;
  localparam int QUEUE_LEAD = 12;
  localparam int START_UNCHECKED = 0;
  localparam int START_IDLE = 1;
  localparam int START_QUEUED = 2;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [31:0] smp_data = '0;
  logic [11:0] smp_tag = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic res_last;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  srs_toa dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  string activity = "start";
  int cycle = -1;
  real period_ns = 1.0;
  real drive_ns = 0.1;
  int unsigned random_state = 32'h1234_5678;
  int watchdog_limit = 1000000;
  bit checks_armed = 1'b0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %s)", reason, cycle, activity);
    $fatal(1, "%s", reason);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int edge_index();
    return $rtoi(($realtime - period_ns / 2.0) / period_ns + 0.5);
  endfunction

  function automatic real edge_time(int index);
    return period_ns / 2.0 + index * period_ns;
  endfunction

  // clocks
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // core port monitor
  event clk_tick;
  int stall_cycles = 0;
  int ready_low_cycles = 0;
  int samples_accepted = 0;
  int watch_accept_edge = -1;
  bit watch_samples = 1'b0;
  bit sample_taken = 1'b0;
  int core_release_edges = 0;
  int release_edge = 0;
  int release_stalls = 0;
  bit beat_waiting = 1'b0;
  logic [63:0] waiting_data;
  logic waiting_last;

  // axi port monitor
  event aclk_tick;
  int axi_cycle = -1;
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit b_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit r_taken = 1'b0;
  logic [1:0] taken_bresp;
  logic [31:0] taken_rdata;
  logic [1:0] taken_rresp;
  int axi_release_edges = 0;
  int irq_changes = 0;
  logic last_irq = 1'b0;
  bit response_waiting = 1'b0;
  bit read_waiting = 1'b0;
  logic [1:0] waiting_bresp;
  logic [31:0] waiting_rdata;

  always @(posedge clk) begin
    cycle = edge_index();
    sample_core();
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
    end
    -> clk_tick;
  end

  always @(posedge aclk) begin
    axi_cycle = edge_index();
    sample_axi();
    -> aclk_tick;
  end

  function automatic void sample_core();
    sample_taken = 1'b0;
    if (rst_n !== 1'b1) begin
      core_release_edges = 0;
    end else if (core_release_edges < 1000000) begin
      core_release_edges++;
      if (core_release_edges == 1) begin
        release_edge = cycle;
        release_stalls = stall_cycles;
      end
    end

    if (core_release_edges <= QUIET_EDGES) begin
      if (smp_ready !== 1'b0) begin
        fail($sformatf("smp_ready is %b at clk edge %0d of the core reset", smp_ready, core_release_edges));
      end
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b at clk edge %0d of the core reset", res_valid, core_release_edges));
      end
      beat_waiting = 1'b0;
      return;
    end
    if (checks_armed && $isunknown({smp_ready, res_valid})) begin
      fail($sformatf("unknown core handshake output (smp_ready %b, res_valid %b)", smp_ready, res_valid));
    end

    if (smp_valid && smp_ready === 1'b1) begin
      sample_taken = 1'b1;
      samples_accepted++;
      if (watch_samples && watch_accept_edge < 0) begin
        watch_accept_edge = cycle;
      end
    end

    if (!res_ready) begin
      ready_low_cycles++;
    end
    if (beat_waiting && (res_valid !== 1'b1 || res_data !== waiting_data || res_last !== waiting_last)) begin
      fail("res_valid, res_data or res_last changed before the beat was taken");
    end
    beat_waiting = 1'b0;
    if (res_valid === 1'b1) begin
      if ($isunknown(res_last)) begin
        fail("res_last unknown with res_valid high");
      end
      if (res_ready) begin
        accept_beat(res_data, res_last);
      end else begin
        stall_cycles++;
        note_stall_cycle();
        beat_waiting = 1'b1;
        waiting_data = res_data;
        waiting_last = res_last;
      end
    end
  endfunction

  function automatic void sample_axi();
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_taken = 1'b0;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    if (aresetn !== 1'b1) begin
      axi_release_edges = 0;
    end else if (axi_release_edges < 1000000) begin
      axi_release_edges++;
    end

    if (axi_release_edges <= QUIET_EDGES) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'b0) begin
        fail($sformatf("AXI outputs awready %b wready %b bvalid %b arready %b rvalid %b irq %b at aclk edge %0d of the AXI reset",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, axi_release_edges));
      end
      response_waiting = 1'b0;
      read_waiting = 1'b0;
    end else begin
      if (checks_armed && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
        fail("unknown AXI handshake output or irq");
      end
      if (response_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== waiting_bresp)) begin
        fail("bvalid or bresp changed before the response was taken");
      end
      if (read_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== waiting_rdata)) begin
        fail("rvalid or rdata changed before the read data was taken");
      end
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      b_taken = s_axi_bvalid && s_axi_bready;
      ar_taken = s_axi_arvalid && s_axi_arready;
      r_taken = s_axi_rvalid && s_axi_rready;
      taken_bresp = s_axi_bresp;
      taken_rdata = s_axi_rdata;
      taken_rresp = s_axi_rresp;
      if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp})) begin
        fail("unknown read data with rvalid high");
      end
      response_waiting = s_axi_bvalid && !s_axi_bready;
      read_waiting = s_axi_rvalid && !s_axi_rready;
      waiting_bresp = s_axi_bresp;
      waiting_rdata = s_axi_rdata;
    end
    if (irq !== last_irq && checks_armed) begin
      irq_changes++;
    end
    last_irq = irq;
  endfunction

  // asynchronous reset gating
  always @(smp_ready or res_valid) begin
    if (rst_n === 1'b0 && (smp_ready === 1'b1 || res_valid === 1'b1)) begin
      fail("smp_ready or res_valid rose while rst_n is asserted");
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid or irq) begin
    if (aresetn === 1'b0 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_bvalid === 1'b1 ||
                             s_axi_arready === 1'b1 || s_axi_rvalid === 1'b1 || irq === 1'b1)) begin
      fail("an AXI ready or valid output or irq rose while aresetn is asserted");
    end
  end

  task automatic clk_step();
    @(clk_tick);
    #(drive_ns);
  endtask

  task automatic aclk_step();
    @(aclk_tick);
    #(drive_ns);
  endtask

  task automatic clk_steps(input int count);
    repeat (count) clk_step();
  endtask

  // phase 0 is a clk edge where aclk rises
  task automatic align_phase(input int phase);
    clk_step();
    while ((cycle & 1) != phase) begin
      clk_step();
    end
  endtask

  // case files
  logic [43:0] config_a [CONFIG_DEPTH];
  logic [43:0] config_b [CONFIG_DEPTH];
  logic [43:0] sample_mem [SAMPLE_DEPTH];
  logic [63:0] expect_a [EXPECT_DEPTH];
  logic [63:0] expect_b [EXPECT_DEPTH];
  logic [31:0] latency_a [LATENCY_DEPTH];
  logic [31:0] latency_b [LATENCY_DEPTH];
  string case_name = "";
  int case_length = 0;
  int case_ues [2];
  int case_latency [2][4];
  int case_writes [2];
  int case_occasions = 0;

  function automatic int entry_count(logic [63:0] word, int depth, string file);
    if ($isunknown(word) || word == 0 || word >= 64'(depth)) begin
      fail($sformatf("cannot read tests/cases/%s/%s", case_name, file));
    end
    return int'(word);
  endfunction

  function automatic logic [43:0] config_word(int set, int index);
    return (set == 0) ? config_a[index] : config_b[index];
  endfunction

  function automatic logic [63:0] expect_word(int set, int index);
    return (set == 0) ? expect_a[index] : expect_b[index];
  endfunction

  function automatic logic [43:0] sample_word(int occasion, int index);
    return sample_mem[1 + occasion * 2 * case_length + index];
  endfunction

  function automatic logic [11:0] tag_of(int index);
    return (index < case_length) ? {2'd0, 10'(index)} : {2'd1, 10'(index - case_length)};
  endfunction

  task automatic load_case(input string name, input bit with_second);
    string folder;
    int sample_count;
    int expect_count;
    int sets;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    config_a[0] = '1;
    config_b[0] = '1;
    sample_mem[0] = '1;
    expect_a[0] = '1;
    expect_b[0] = '1;
    $readmemh({folder, "config.hex"}, config_a);
    $readmemh({folder, "samples.hex"}, sample_mem);
    latency_a[0] = '1;
    latency_b[0] = '1;
    $readmemh({folder, "expect.hex"}, expect_a);
    $readmemh({folder, "latency.hex"}, latency_a);
    if (with_second) begin
      $readmemh({folder, "config_b.hex"}, config_b);
      $readmemh({folder, "expect_b.hex"}, expect_b);
      $readmemh({folder, "latency_b.hex"}, latency_b);
    end
    sets = with_second ? 2 : 1;
    sample_count = entry_count(64'(sample_mem[0]), SAMPLE_DEPTH, "samples.hex");

    for (int set = 0; set < sets; set++) begin
      int length = 0;
      case_ues[set] = 0;
      case_writes[set] = entry_count(64'(config_word(set, 0)), CONFIG_DEPTH, set == 0 ? "config.hex" : "config_b.hex");
      for (int i = 1; i <= case_writes[set]; i++) begin
        logic [43:0] word = config_word(set, i);
        if (word[43:34] == ADDR_OCCASION[11:2]) begin
          length = int'(word[9:0]);
          case_ues[set] = int'(word[18:16]) + 1;
        end
      end
      if (length < 12) begin
        fail($sformatf("case %s: no usable M in the configuration", name));
      end
      if (set == 0) begin
        case_length = length;
      end else if (length != case_length) begin
        fail($sformatf("case %s: the two sets differ in M", name));
      end
    end

    if (sample_count % (2 * case_length) != 0) begin
      fail($sformatf("case %s: %0d samples is not a whole number of occasions", name, sample_count));
    end
    case_occasions = sample_count / (2 * case_length);
    for (int occasion = 0; occasion < case_occasions; occasion++) begin
      for (int i = 0; i < 2 * case_length; i++) begin
        logic [43:0] word = sample_word(occasion, i);
        if (word[43:32] !== tag_of(i)) begin
          fail($sformatf("case %s: occasion %0d sample %0d has tag %h", name, occasion, i, word[43:32]));
        end
      end
    end
    for (int set = 0; set < sets; set++) begin
      expect_count = entry_count(expect_word(set, 0), EXPECT_DEPTH, set == 0 ? "expect.hex" : "expect_b.hex");
      if (expect_count != case_occasions * 4 * case_ues[set]) begin
        fail($sformatf("case %s: %0d expected beats for %0d occasions of %0d UEs", name, expect_count, case_occasions, case_ues[set]));
      end
      if (entry_count(64'(set == 0 ? latency_a[0] : latency_b[0]), LATENCY_DEPTH, set == 0 ? "latency.hex" : "latency_b.hex") != 4) begin
        fail($sformatf("case %s: the latency file has no four entries", name));
      end
      for (int index = 0; index < 4; index++) begin
        case_latency[set][index] = int'(set == 0 ? latency_a[1 + index] : latency_b[1 + index]);
      end
    end
    $display("case %s: M %0d, G %0d, %0d occasions", name, case_length, case_ues[0], case_occasions);
  endtask

  // expected groups
  class group_record;
    string name;
    int number;
    int options;
    int sets [2];
    int counts [2];
    logic [63:0] beats_first [$];
    logic [63:0] beats_second [$];
    int chosen = -1;
    int received = 0;
    int last_sample_edge = -1;
    int last_sample_stalls = 0;
    int first_beat_edge [$];
    int first_beat_stalls [$];
    int end_edge = -1;
    int end_stalls = 0;
    int latency [2][4];
    int start_kind = START_UNCHECKED;
    int start_edge = -1;
    int start_stalls = 0;
    int start_parity = 0;

    function int beat_total();
      return (chosen == 1) ? beats_second.size() : beats_first.size();
    endfunction

    function int event_edge(int index);
      return (index < first_beat_edge.size()) ? first_beat_edge[index] : end_edge;
    endfunction

    function int event_stalls(int index);
      return (index < first_beat_stalls.size()) ? first_beat_stalls[index] : end_stalls;
    endfunction
  endclass

  group_record pending [$];
  group_record finished [$];
  int next_group_number = 0;

  // group latency, from the start edge to the last beat taken
  int latency_checked [3];
  int latency_first [3] = '{-1, -1, -1};
  int added_cycles = 0;

  function automatic int unstalled_parity(int edge_number, int stalls);
    return (edge_number - release_edge - (stalls - release_stalls)) & 1;
  endfunction

  function automatic void set_start(group_record group, int kind, int start_edge, int start_stalls);
    group.start_kind = kind;
    group.start_edge = start_edge;
    group.start_stalls = start_stalls;
    group.start_parity = unstalled_parity(start_edge, start_stalls);
  endfunction

  // an occasion completed well before the last UE of the group ahead waits for that group's last beat
  function automatic void queue_next(group_record ahead);
    group_record next;
    if (pending.size() == 0) begin
      return;
    end
    next = pending[0];
    if (next.start_kind == START_UNCHECKED && ahead.first_beat_edge[$] - next.last_sample_edge >= QUEUE_LEAD) begin
      set_start(next, START_QUEUED, ahead.end_edge, ahead.end_stalls);
    end
  endfunction

  function automatic void check_latency(group_record group);
    int expected;
    int measured;
    int stalled;
    string start = "last sample";
    if (group.start_kind == START_UNCHECKED) begin
      latency_checked[START_UNCHECKED]++;
      return;
    end
    if (group.start_kind == START_QUEUED) begin
      start = "previous group's last beat";
    end
    expected = group.latency[group.chosen][2 * (group.start_kind - 1) + group.start_parity];
    measured = group.end_edge - group.start_edge;
    stalled = group.end_stalls - group.start_stalls;
    if (measured != expected + stalled) begin
      fail($sformatf("%s: last beat %0d cycles after its %s, expected %0d plus %0d stalled", group.name, measured, start,
                     expected, stalled));
    end
    added_cycles += stalled;
    latency_checked[group.start_kind]++;
    if (latency_first[group.start_kind] < 0) begin
      latency_first[group.start_kind] = expected;
    end
  endfunction

  function automatic void accept_beat(logic [63:0] data, logic last);
    group_record group;
    logic [63:0] expected;
    int index;
    if (pending.size() == 0) begin
      fail($sformatf("result beat %h arrived with no group expected", data));
    end
    group = pending[0];
    if (group.received == 0) begin
      if (group.options == 2 && data[23:16] == group.counts[1][7:0]) begin
        group.chosen = 1;
      end else if (data[23:16] == group.counts[0][7:0]) begin
        group.chosen = 0;
      end else begin
        fail($sformatf("%s: beat 0 reports commit count %0d, expected %0d%s", group.name, data[23:16], group.counts[0],
                       group.options == 2 ? $sformatf(" or %0d", group.counts[1]) : ""));
      end
    end
    index = group.received;
    expected = (group.chosen == 1) ? group.beats_second[index] : group.beats_first[index];
    if (index % 4 == 0) begin
      expected[23:16] = 8'(group.counts[group.chosen]);
    end
    if (index % 4 == 3) begin
      expected[63:48] = 16'(group.number);
    end
    if (data !== expected) begin
      fail($sformatf("%s (set %s): UE rank %0d beat %0d is %h, expected %h", group.name, group.sets[group.chosen] == 0 ? "A" : "B",
                     index / 4, index % 4, data, expected));
    end
    if (last !== (index % 4 == 3)) begin
      fail($sformatf("%s: res_last is %b on beat %0d", group.name, last, index % 4));
    end
    if (index % 4 == 0) begin
      group.first_beat_edge.push_back(cycle);
      group.first_beat_stalls.push_back(stall_cycles);
    end
    group.received++;
    if (group.received == group.beat_total()) begin
      group.end_edge = cycle;
      group.end_stalls = stall_cycles;
      void'(pending.pop_front());
      finished.push_back(group);
      check_latency(group);
      queue_next(group);
    end
  endfunction

  // commit history
  class commit_record;
    int aw_edge = -1;
    int b_edge = -1;
    int old_set;
    int old_count;
    int new_set;
    int new_count;
  endclass

  commit_record commit_history [$];
  int base_set = -1;
  int base_count = 0;
  int staging_set = -3;

  function automatic void latest_armed(output int set, output int count);
    if (commit_history.size() > 0) begin
      set = commit_history[$].new_set;
      count = commit_history[$].new_count;
    end else begin
      set = base_set;
      count = base_count;
    end
  endfunction

  function automatic void note_commit_request(int handshake_edge);
    commit_record record = new();
    int set;
    int count;
    latest_armed(set, count);
    record.aw_edge = handshake_edge;
    record.old_set = set;
    record.old_count = count;
    record.new_set = staging_set;
    record.new_count = (count + 1) % 256;
    commit_history.push_back(record);
  endfunction

  function automatic void note_commit_done(int handshake_edge);
    if (commit_history.size() > 0 && commit_history[$].b_edge < 0) begin
      commit_history[$].b_edge = handshake_edge;
    end
  endfunction

  function automatic void armed_known(int set, int count);
    commit_history.delete();
    base_set = set;
    base_count = count;
  endfunction

  function automatic int classify(int first_edge, output int set0, output int count0, output int set1, output int count1);
    int set = base_set;
    int count = base_count;
    foreach (commit_history[i]) begin
      if (commit_history[i].aw_edge < 0 || first_edge < commit_history[i].aw_edge) begin
        break;
      end
      if (commit_history[i].b_edge >= 0 && first_edge > commit_history[i].b_edge) begin
        set = commit_history[i].new_set;
        count = commit_history[i].new_count;
      end else begin
        set0 = commit_history[i].old_set;
        count0 = commit_history[i].old_count;
        set1 = commit_history[i].new_set;
        count1 = commit_history[i].new_count;
        if (set0 < 0) begin
          set0 = set1;
          count0 = count1;
          return 1;
        end
        return 2;
      end
    end
    set0 = set;
    count0 = count;
    set1 = -1;
    count1 = 0;
    return 1;
  endfunction

  function automatic void expect_occasion(int occasion, int first_edge, int last_edge);
    group_record group = new();
    int sets [2];
    int counts [2];
    group.options = classify(first_edge, sets[0], counts[0], sets[1], counts[1]);
    for (int option = 0; option < group.options; option++) begin
      if (sets[option] < 0 || sets[option] > 1) begin
        fail($sformatf("occasion accepted at edge %0d with no set that the bench can predict armed", first_edge));
      end
      group.sets[option] = sets[option];
      group.counts[option] = counts[option];
      group.latency[option] = case_latency[sets[option]];
      for (int beat = 0; beat < 4 * case_ues[sets[option]]; beat++) begin
        logic [63:0] word = expect_word(sets[option], 1 + occasion * 4 * case_ues[sets[option]] + beat);
        if (option == 0) begin
          group.beats_first.push_back(word);
        end else begin
          group.beats_second.push_back(word);
        end
      end
    end
    group.name = $sformatf("%s occasion %0d as group %0d", case_name, occasion, next_group_number);
    group.number = next_group_number;
    next_group_number = (next_group_number + 1) % 65536;
    group.last_sample_edge = last_edge;
    group.last_sample_stalls = stall_cycles;
    if (pending.size() == 0) begin
      set_start(group, START_IDLE, last_edge, stall_cycles);
    end
    pending.push_back(group);
  endfunction

  function automatic void core_reset_entered();
    commit_record record;
    pending.delete();
    next_group_number = 0;
    if (commit_history.size() > 0 && commit_history[$].b_edge < 0) begin
      record = commit_history[$];
      record.old_set = -1;
      record.old_count = 0;
      record.new_count = 1;
      commit_history.delete();
      commit_history.push_back(record);
    end else begin
      commit_history.delete();
    end
    base_set = -1;
    base_count = 0;
  endfunction

  task automatic wait_groups(input int limit);
    int start = cycle;
    while (pending.size() > 0) begin
      clk_step();
      if (cycle - start > limit) begin
        fail($sformatf("%0d groups still expected %0d cycles after waiting began; first is %s with %0d beats received",
                       pending.size(), limit, pending[0].name, pending[0].received));
      end
    end
  endtask

  task automatic wait_finished(input int count, input int limit);
    int start = cycle;
    while (finished.size() < count) begin
      clk_step();
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d groups finished after %0d cycles", finished.size(), count, limit));
      end
    end
  endtask

  // result port pacing
  typedef struct packed {
    int group;
    int ue;
    int offset;
    int length;
  } stall_entry_t;

  int ready_mode = 0;
  stall_entry_t stall_plan [$];
  int stall_plan_index = 0;
  bit stall_active = 1'b0;
  int stall_active_cycles = 0;
  int stall_first_edge [$];

  function automatic void note_stall_cycle();
    if (stall_active) begin
      if (stall_active_cycles == 0) begin
        stall_first_edge.push_back(cycle);
      end
      stall_active_cycles++;
    end
  endfunction

  function automatic logic next_ready(int mode);
    stall_entry_t entry;
    // low in 10% of the cycles, in bursts of 8 cycles on average
    if (mode == 1) begin
      return res_ready ? random_below(72) != 0 : random_below(8) == 0;
    end
    if (mode != 2) begin
      return 1'b1;
    end
    if (stall_active) begin
      if (stall_active_cycles >= stall_plan[stall_plan_index].length) begin
        stall_active = 1'b0;
        stall_plan_index++;
        return 1'b1;
      end
      return 1'b0;
    end
    if (stall_plan_index < stall_plan.size() && pending.size() > 0) begin
      entry = stall_plan[stall_plan_index];
      if (finished.size() == entry.group && pending[0].received == 4 * entry.ue + entry.offset) begin
        stall_active = 1'b1;
        stall_active_cycles = 0;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The mode is read at the edge, so a change that a run makes after the edge acts one cycle later in
  // every simulator, and the random sequence does not depend on the order of the two processes.
  always @(clk_tick) begin
    int mode;
    mode = ready_mode;
    #(drive_ns);
    res_ready = next_ready(mode);
  end

  // samples
  bit held_taken = 1'b0;

  task automatic offer_sample(input logic [43:0] word);
    smp_valid = 1'b1;
    smp_tag = word[43:32];
    smp_data = word[31:0];
  endtask

  task automatic wait_sample_taken(input int limit);
    int start = cycle;
    do begin
      @(clk_tick);
      if (cycle - start > limit) begin
        fail($sformatf("sample with tag %h not taken within %0d cycles", smp_tag, limit));
      end
    end while (!sample_taken);
    #(drive_ns);
    smp_valid = 1'b0;
  endtask

  task automatic send_sample(input logic [43:0] word);
    offer_sample(word);
    wait_sample_taken(200000);
  endtask

  task automatic send_range(input int occasion, input int from, input int to);
    for (int i = from; i < to; i++) begin
      send_sample(sample_word(occasion, i));
    end
  endtask

  task automatic stream_occasion(input int occasion, input int gap_percent);
    int first_edge = -1;
    for (int i = 0; i < 2 * case_length; i++) begin
      while (gap_percent > 0 && random_below(100) < gap_percent) begin
        clk_step();
      end
      send_sample(sample_word(occasion, i));
      if (i == 0) begin
        first_edge = cycle;
      end
    end
    expect_occasion(occasion, first_edge, cycle);
  endtask

  task automatic stream_all(input int gap_percent);
    for (int occasion = 0; occasion < case_occasions; occasion++) begin
      stream_occasion(occasion, gap_percent);
    end
  endtask

  // axi master
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } write_entry_t;

  write_entry_t write_list [$];
  int write_aw_edge [$];
  int write_w_edge [$];
  int write_b_edge [$];
  logic [11:0] read_list [$];
  logic [31:0] read_data [$];
  int read_ar_edge [$];
  int read_r_edge [$];
  int axi_epoch = 0;

  localparam int AXI_TIMEOUT = 5000;

  task automatic wait_axi(ref bit handshake, input int epoch, input string what);
    int start = axi_cycle;
    do begin
      @(aclk_tick);
      if (axi_cycle - start > 2 * AXI_TIMEOUT) begin
        fail($sformatf("%s not taken within %0d aclk cycles", what, AXI_TIMEOUT));
      end
    end while (!handshake && axi_epoch == epoch);
  endtask

  function automatic bit is_commit(write_entry_t entry);
    return entry.addr[11:2] == ADDR_COMMIT[11:2] && entry.data[0] && entry.strb[0];
  endfunction

  // a positive address_lead delays the data, a negative one the address
  task automatic axi_write_run(input int address_lead, input int gap_percent, input int bready_percent);
    int count = write_list.size();
    int epoch = axi_epoch;
    write_aw_edge.delete();
    write_w_edge.delete();
    write_b_edge.delete();
    fork
      begin
        if (address_lead < 0) begin
          repeat (-address_lead) aclk_step();
        end
        for (int i = 0; i < count && axi_epoch == epoch; i++) begin
          while (gap_percent > 0 && random_below(100) < gap_percent) begin
            s_axi_awvalid = 1'b0;
            aclk_step();
          end
          if (axi_epoch != epoch) begin
            break;
          end
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = write_list[i].addr;
          wait_axi(aw_taken, epoch, $sformatf("write address 0x%03h", write_list[i].addr));
          if (axi_epoch == epoch) begin
            write_aw_edge.push_back(axi_cycle);
            if (is_commit(write_list[i])) begin
              note_commit_request(axi_cycle);
            end
          end
          #(drive_ns);
          s_axi_awvalid = 1'b0;
        end
      end
      begin
        if (address_lead > 0) begin
          repeat (address_lead) aclk_step();
        end
        for (int i = 0; i < count && axi_epoch == epoch; i++) begin
          while (gap_percent > 0 && random_below(100) < gap_percent) begin
            s_axi_wvalid = 1'b0;
            aclk_step();
          end
          if (axi_epoch != epoch) begin
            break;
          end
          s_axi_wvalid = 1'b1;
          s_axi_wdata = write_list[i].data;
          s_axi_wstrb = write_list[i].strb;
          wait_axi(w_taken, epoch, $sformatf("write data for 0x%03h", write_list[i].addr));
          if (axi_epoch == epoch) begin
            write_w_edge.push_back(axi_cycle);
          end
          #(drive_ns);
          s_axi_wvalid = 1'b0;
        end
      end
      begin
        int received = 0;
        int start = axi_cycle;
        while (received < count && axi_epoch == epoch) begin
          s_axi_bready = bready_percent >= 100 || random_below(100) < bready_percent;
          @(aclk_tick);
          if (axi_cycle - start > 2 * AXI_TIMEOUT * count) begin
            fail($sformatf("write response %0d of %0d missing", received + 1, count));
          end
          if (b_taken && axi_epoch == epoch) begin
            if (taken_bresp !== 2'b00) begin
              fail($sformatf("write to 0x%03h answered with bresp %b", write_list[received].addr, taken_bresp));
            end
            if (received >= write_aw_edge.size() || received >= write_w_edge.size()) begin
              fail($sformatf("write response to 0x%03h before its address and data were taken", write_list[received].addr));
            end
            write_b_edge.push_back(axi_cycle);
            if (is_commit(write_list[received])) begin
              note_commit_done(axi_cycle);
            end
            received++;
          end
          #(drive_ns);
        end
        s_axi_bready = 1'b0;
      end
    join
  endtask

  task automatic axi_read_run(input int gap_percent, input int rready_percent);
    int count = read_list.size();
    int epoch = axi_epoch;
    read_data.delete();
    read_ar_edge.delete();
    read_r_edge.delete();
    fork
      begin
        for (int i = 0; i < count && axi_epoch == epoch; i++) begin
          while (gap_percent > 0 && random_below(100) < gap_percent) begin
            s_axi_arvalid = 1'b0;
            aclk_step();
          end
          if (axi_epoch != epoch) begin
            break;
          end
          s_axi_arvalid = 1'b1;
          s_axi_araddr = read_list[i];
          wait_axi(ar_taken, epoch, $sformatf("read address 0x%03h", read_list[i]));
          if (axi_epoch == epoch) begin
            read_ar_edge.push_back(axi_cycle);
          end
          #(drive_ns);
          s_axi_arvalid = 1'b0;
        end
      end
      begin
        int received = 0;
        int start = axi_cycle;
        while (received < count && axi_epoch == epoch) begin
          s_axi_rready = rready_percent >= 100 || random_below(100) < rready_percent;
          @(aclk_tick);
          if (rready_percent > 0 && axi_cycle - start > 2 * AXI_TIMEOUT * count) begin
            fail($sformatf("read data %0d of %0d missing", received + 1, count));
          end
          if (r_taken && axi_epoch == epoch) begin
            if (taken_rresp !== 2'b00) begin
              fail($sformatf("read of 0x%03h answered with rresp %b", read_list[received], taken_rresp));
            end
            if (received >= read_ar_edge.size()) begin
              fail($sformatf("read data for 0x%03h before its address was taken", read_list[received]));
            end
            read_data.push_back(taken_rdata);
            read_r_edge.push_back(axi_cycle);
            received++;
          end
          #(drive_ns);
        end
        s_axi_rready = 1'b0;
      end
    join
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
    write_list.delete();
    write_list.push_back(write_entry_t'({addr, data, strb}));
    axi_write_run(0, 0, 100);
    if (write_b_edge.size() != 1) begin
      fail($sformatf("write to 0x%03h did not complete", addr));
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    read_list.delete();
    read_list.push_back(addr);
    axi_read_run(0, 100);
    if (read_data.size() != 1) begin
      fail($sformatf("read of 0x%03h did not complete", addr));
    end
    data = read_data[0];
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads %h under mask %h, expected %h", what, addr, value, mask, expected & mask));
    end
  endtask

  task automatic commit();
    axi_write(ADDR_COMMIT, 32'h1);
  endtask

  // set programming
  task automatic program_set(input int set, input bit with_commit);
    write_list.delete();
    for (int i = 1; i <= case_writes[set]; i++) begin
      logic [43:0] word = config_word(set, i);
      write_list.push_back(write_entry_t'({word, 4'hf}));
    end
    staging_set = set;
    if (with_commit) begin
      write_list.push_back(write_entry_t'({ADDR_COMMIT, 32'h1, 4'hf}));
    end
    axi_write_run(0, 0, 100);
    if (write_b_edge.size() != write_list.size()) begin
      fail($sformatf("programming set %0d of %s completed %0d of %0d writes", set, case_name, write_b_edge.size(), write_list.size()));
    end
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    if (addr[11:2] == ADDR_SEQ[11:2]) return 32'h03ff_03ff;
    if (addr[11:2] == ADDR_OCCASION[11:2]) return 32'h0007_03ff;
    if (addr[11:2] == ADDR_RECIP[11:2]) return 32'h0003_ffff;
    if (addr[11:2] == ADDR_IRQ_ENABLE[11:2]) return 32'h0000_0003;
    if (addr[11:2] >= ADDR_UE[11:2] && addr[11:2] < ADDR_UE[11:2] + 8) return 32'h000f_0fff;
    return 32'h0;
  endfunction

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_entered();
    #(drive_ns / 4.0);
    if (smp_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail("smp_ready or res_valid still high after rst_n was asserted");
    end
  endtask

  task automatic assert_axi_reset();
    aresetn = 1'b0;
    axi_epoch++;
    staging_set = -3;
    #(drive_ns / 4.0);
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'b0) begin
      fail("an AXI ready or valid output or irq still high after aresetn was asserted");
    end
  endtask

  task automatic assert_both_resets();
    rst_n = 1'b0;
    aresetn = 1'b0;
    axi_epoch++;
    staging_set = -3;
    core_reset_entered();
    #(drive_ns / 4.0);
    if ({smp_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 8'b0) begin
      fail("a ready or valid output or irq still high after both resets were asserted");
    end
  endtask

  // the master is reset with the slave
  task automatic release_axi_reset();
    aresetn = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic initial_reset();
    #(drive_ns);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) aclk_step();
    rst_n = 1'b1;
    aresetn = 1'b1;
    clk_steps(8);
    checks_armed = 1'b1;
    last_irq = irq;
  endtask

  task automatic settle();
    clk_steps(16);
  endtask

  task automatic finish_pass();
    settle();
    if (pending.size() != 0) begin
      fail($sformatf("%0d groups still expected at the end", pending.size()));
    end
    $display("latency: %0d groups checked from the last sample, %0d from the previous group's last beat, %0d not checked",
             latency_checked[START_IDLE], latency_checked[START_QUEUED], latency_checked[START_UNCHECKED]);
    $display("BENCH PASS");
    $finish;
  endtask

  // common run steps
  task automatic hold_sample(input logic [43:0] word);
    held_taken = 1'b0;
    offer_sample(word);
    fork
      begin
        wait_sample_taken(200000);
        held_taken = 1'b1;
      end
    join_none
  endtask

  task automatic wait_held();
    while (!held_taken) begin
      clk_step();
    end
  endtask

  // stops with the next sample offered
  task automatic send_until_phase(input int occasion, input int from, input int count, input int phase, output int held);
    int index = from;
    forever begin
      send_sample(sample_word(occasion, index));
      index++;
      if (index - from >= count && (cycle & 1) == phase) begin
        break;
      end
    end
    hold_sample(sample_word(occasion, index));
    held = index;
  endtask

  task automatic plan_stall(input int group, input int ue, input int offset, input int length);
    stall_entry_t entry;
    entry.group = group;
    entry.ue = ue;
    entry.offset = offset;
    entry.length = length;
    stall_plan.push_back(entry);
  endtask

  task automatic drop_stall_plan();
    ready_mode = 0;
    stall_active = 1'b0;
    stall_plan.delete();
    stall_plan_index = 0;
    stall_first_edge.delete();
  endtask

  task automatic wait_stall_started(input int cycles);
    while (!(stall_active && stall_active_cycles >= cycles)) begin
      clk_step();
    end
  endtask

  task automatic check_irq(input logic expected, input string what);
    aclk_step();
    aclk_step();
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    end
  endtask

  task automatic check_counts(input int groups, input int errors, input string what);
    check_register(ADDR_GROUP_COUNT, 32'hffff, 32'(groups), {what, ", GROUP_COUNT"});
    check_register(ADDR_TAG_ERRORS, 32'hffff, 32'(errors), {what, ", TAG_ERRORS"});
  endtask

  function automatic string rank_event(int index, int ues);
    return (index < ues) ? $sformatf("first beat of rank %0d", index) : "last beat";
  endfunction

  // stall timing rule
  function automatic void check_timing(group_record group, int anchor_edge, int anchor_stalls, group_record base,
                                       int base_edge, int base_stalls, string label);
    int ues = group.first_beat_edge.size();
    int stalled;
    int measured;
    int unstalled;
    if (base.first_beat_edge.size() != ues) begin
      fail($sformatf("%s: %0d UEs against %0d in the unstalled group", label, ues, base.first_beat_edge.size()));
    end
    for (int index = 0; index <= ues; index++) begin
      stalled = group.event_stalls(index) - anchor_stalls;
      measured = group.event_edge(index) - anchor_edge;
      unstalled = (base.event_edge(index) - base_edge) - (base.event_stalls(index) - base_stalls);
      if (measured != unstalled + stalled) begin
        fail($sformatf("%s: %s after %0d cycles, expected %0d unstalled plus %0d stalled", label,
                       rank_event(index, ues), measured, unstalled, stalled));
      end
    end
    $display("%s: %0d cycles = %0d unstalled + %0d stalled", label, group.end_edge - anchor_edge,
             base.end_edge - base_edge, group.end_stalls - anchor_stalls);
  endfunction

  function automatic void check_queued(int index, int base_index, string label);
    check_timing(finished[index], finished[index - 1].end_edge, finished[index - 1].end_stalls,
                 finished[base_index], finished[base_index - 1].end_edge, finished[base_index - 1].end_stalls, label);
  endfunction

  task automatic report_figures();
    int ue_cycles = 0;
    int group_cycles = 0;
    foreach (finished[index]) begin
      for (int rank = 1; rank < finished[index].first_beat_edge.size(); rank++) begin
        int interval = finished[index].first_beat_edge[rank] - finished[index].first_beat_edge[rank - 1];
        if (interval > ue_cycles) begin
          ue_cycles = interval;
        end
      end
      if (finished[index].end_edge - finished[index].last_sample_edge > group_cycles) begin
        group_cycles = finished[index].end_edge - finished[index].last_sample_edge;
      end
    end
    if (ue_cycles == 0) begin
      fail("no interval between two UEs was measured");
    end
    $display("FIGURE ue_cycles %0d", ue_cycles);
    $display("FIGURE group_cycles %0d", group_cycles);
    $display("FIGURE group_latency %0d", latency_first[START_IDLE]);
    $display("FIGURE queued_latency %0d", latency_first[START_QUEUED]);
    if (latency_checked[START_IDLE] == 0 || latency_checked[START_QUEUED] == 0) begin
      fail("the latency of a group from idle or of a queued group was not checked");
    end
    if (ue_cycles > UE_CYCLES_LIMIT) begin
      fail($sformatf("ue_cycles %0d exceeds %0d", ue_cycles, UE_CYCLES_LIMIT));
    end
    if (group_cycles >= GROUP_CYCLES_LIMIT) begin
      fail($sformatf("group_cycles %0d is not below %0d", group_cycles, GROUP_CYCLES_LIMIT));
    end
  endtask

  // stalled cycles against the cycles that the groups gained
  task automatic report_stalls(input string label, input int stalls_before, input int added_before);
    int stalled = stall_cycles - stalls_before;
    int added = added_cycles - added_before;
    $display("FIGURE %s_stalled_cycles %0d", label, stalled);
    $display("FIGURE %s_added_cycles %0d", label, added);
    if (added != stalled) begin
      fail($sformatf("%s: %0d stalled cycles, but the checked groups gained %0d", label, stalled, added));
    end
  endtask

  // workload
  task automatic run_workload();
    watchdog_limit = 400000;
    load_case("workload", 1'b0);
    program_set(0, 1'b1);
    stream_all(0);
    wait_groups(300000);
    if (finished.size() != case_occasions) begin
      fail($sformatf("%0d of %0d groups finished", finished.size(), case_occasions));
    end
    report_figures();
  endtask

  // random stall against an unstalled reference
  task automatic run_stall();
    int start_edge;
    int first;
    int low_before;
    int stalls_before;
    int added_before;
    watchdog_limit = 720000;
    load_case("workload", 1'b0);
    program_set(0, 1'b1);

    activity = "stall: unstalled reference";
    start_edge = cycle;
    stream_occasion(0, 0);
    stream_occasion(1, 0);
    wait_groups(300000);
    settle();

    // match the slot parity of the reference, because a group from idle may wait for its slot
    while (((cycle - stall_cycles) - start_edge) % 2 != 0) begin
      clk_step();
    end
    activity = "stall: 10% random res_ready low";
    first = finished.size();
    low_before = ready_low_cycles;
    stalls_before = stall_cycles;
    added_before = added_cycles;
    ready_mode = 1;
    stream_all(0);
    wait_groups(400000);
    ready_mode = 0;

    check_timing(finished[first], finished[first].last_sample_edge, finished[first].last_sample_stalls,
                 finished[0], finished[0].last_sample_edge, finished[0].last_sample_stalls,
                 $sformatf("stall: group %0d from idle", first));
    for (int index = first + 1; index < finished.size(); index++) begin
      check_queued(index, 1, $sformatf("stall: group %0d queued", index));
    end
    $display("stall: res_ready low in %0d cycles, %0d of them with a beat waiting", ready_low_cycles - low_before,
             stall_cycles - stalls_before);
    report_stalls("stall_long", stalls_before, added_before);

    // short occasions with frequent beats, timed only by the latency
    activity = "stall: M = 22, 10% random res_ready low";
    load_case("close", 1'b0);
    program_set(0, 1'b1);
    settle();
    low_before = ready_low_cycles;
    stalls_before = stall_cycles;
    added_before = added_cycles;
    ready_mode = 1;
    for (int index = 0; index < 24; index++) begin
      stream_occasion(index % 2, 0);
    end
    wait_groups(100000);
    ready_mode = 0;
    if (latency_checked[START_UNCHECKED] != 0) begin
      fail($sformatf("%0d groups left without a latency check", latency_checked[START_UNCHECKED]));
    end
    $display("stall: M = 22, res_ready low in %0d cycles, %0d of them with a beat waiting", ready_low_cycles - low_before,
             stall_cycles - stalls_before);
    report_stalls("stall_short", stalls_before, added_before);
  endtask

  // directed stalls
  task automatic run_stall_directed();
    int first;
    int lengths [5] = '{1, 2, 3, 100, 2000};
    int stalls_before;
    int added_before;
    watchdog_limit = 800000;
    load_case("workload", 1'b0);
    program_set(0, 1'b1);

    // groups 0 and 1 run unstalled as the reference
    activity = "stall_directed: M = 816";
    plan_stall(2, 0, 0, 1);
    plan_stall(2, 1, 1, 1);
    plan_stall(2, 2, 0, 2);
    plan_stall(2, 3, 0, 2000);
    plan_stall(2, 4, 1, 2);
    plan_stall(2, 5, 0, 3);
    plan_stall(2, 6, 1, 3);
    plan_stall(2, 7, 1, 2000);
    plan_stall(3, 0, 0, 100);
    plan_stall(3, 1, 1, 100);
    plan_stall(3, 2, 1, 2000);
    plan_stall(3, 3, 2, 1);
    plan_stall(3, 4, 3, 2);
    plan_stall(3, 5, 2, 3);
    plan_stall(3, 6, 3, 100);
    plan_stall(3, 7, 0, 1);
    ready_mode = 2;
    fork
      begin
        stream_occasion(0, 0);
        stream_occasion(1, 0);
        stream_occasion(2, 0);
        while (stall_first_edge.size() < 4) begin
          clk_step();
        end
        stream_occasion(0, 0);
      end
    join_none
    wait_finished(4, 400000);
    if (stall_plan_index != stall_plan.size()) begin
      fail($sformatf("%0d of %0d directed stalls were applied", stall_plan_index, stall_plan.size()));
    end
    if (!(finished[3].last_sample_edge > stall_first_edge[3] && finished[3].last_sample_edge < stall_first_edge[3] + 2000)) begin
      fail($sformatf("the occasion streamed during the 2,000-cycle stall from edge %0d ended at edge %0d", stall_first_edge[3],
                     finished[3].last_sample_edge));
    end
    check_queued(2, 1, "stall_directed: group 2, turnaround stalls and a half swap stall");
    check_queued(3, 1, "stall_directed: group 3, turnaround stalls");
    report_stalls("stall_directed_long", 0, 0);

    // with one UE per group every stall falls on a half swap
    activity = "stall_directed: M = 12";
    drop_stall_plan();
    load_case("small", 1'b0);
    program_set(0, 1'b1);
    first = finished.size();
    stalls_before = stall_cycles;
    added_before = added_cycles;
    for (int index = 0; index < 10; index++) begin
      plan_stall(first + 2 + index, 0, index % 2, lengths[index / 2]);
    end
    plan_stall(first + 12, 0, 2, 1);
    plan_stall(first + 13, 0, 3, 2);
    ready_mode = 2;
    fork
      begin
        for (int index = 0; index < 14; index++) begin
          stream_occasion(index % 2, 0);
        end
      end
    join_none
    wait_finished(first + 14, 200000);
    if (stall_plan_index != stall_plan.size()) begin
      fail($sformatf("%0d of %0d directed stalls were applied", stall_plan_index, stall_plan.size()));
    end
    for (int index = first + 2; index < first + 14; index++) begin
      check_queued(index, first + 1, $sformatf("stall_directed: group %0d, stall of %0d at beat %0d", index,
                                               stall_plan[index - first - 2].length, stall_plan[index - first - 2].offset));
    end
    drop_stall_plan();
    report_stalls("stall_directed_short", stalls_before, added_before);
  endtask

  // rst_n alone
  task automatic after_core_reset(input logic [1:0] irq_status, input int changes, input int occasion, input int next_index,
                                  input bit held_starts, input int clean_occasion);
    int request_edge;
    settle();
    if (watch_accept_edge >= 0) begin
      fail("a sample was taken after rst_n before any commit");
    end
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'(irq_status), "IRQ_STATUS across rst_n");
    if (irq_changes != changes) begin
      fail("irq changed across rst_n");
    end
    check_counts(0, 0, "after rst_n");
    check_register(ADDR_STATUS, 32'hff07, 32'h0, "STATUS after rst_n");
    if (watch_accept_edge >= 0) begin
      fail("a sample was taken after rst_n before any commit");
    end
    commit();
    request_edge = commit_history[$].aw_edge;
    if (watch_accept_edge >= 0 && watch_accept_edge <= request_edge) begin
      fail($sformatf("a sample was taken at edge %0d, before the commit was requested at %0d", watch_accept_edge, request_edge));
    end
    check_register(ADDR_STATUS, 32'hff03, 32'h0101, "STATUS after the commit");
    if (next_index >= 0) begin
      wait_held();
      send_range(occasion, next_index, 2 * case_length);
      if (held_starts) begin
        expect_occasion(occasion, watch_accept_edge, cycle);
      end
    end
    watch_samples = 1'b0;
    settle();
    check_register(ADDR_TAG_ERRORS, 32'hffff, 32'h0, "TAG_ERRORS after the discarded samples");
    if (clean_occasion >= 0) begin
      stream_occasion(clean_occasion, 0);
    end
    wait_groups(20000);
    if (irq_changes != changes) begin
      fail("irq changed after rst_n");
    end
  endtask

  task automatic core_reset_pulse(input int length);
    assert_core_reset();
    clk_steps(length);
    rst_n = 1'b1;
    watch_accept_edge = -1;
    watch_samples = 1'b1;
  endtask

  task automatic run_reset_core();
    int held;
    int changes;
    int recorded = 0;
    logic [31:0] value;
    watchdog_limit = 300000;
    load_case("small", 1'b0);
    program_set(0, 1'b1);
    axi_write(ADDR_IRQ_ENABLE, 32'h3);

    activity = "reset_core: after one group, during sample input and a group, aclk phase 0";
    stream_occasion(0, 0);
    wait_groups(20000);
    settle();
    axi_write(ADDR_IRQ_STATUS, 32'h3);
    check_counts(1, 0, "after one group");
    stream_occasion(1, 0);
    send_until_phase(0, 0, 10, 0, held);
    changes = irq_changes;
    core_reset_pulse(4);
    after_core_reset(2'b00, changes, 0, held + 1, 1'b0, 1);

    activity = "reset_core: after two groups, during a result beat and AXI accesses, aclk phase 1";
    stream_occasion(0, 0);
    wait_groups(20000);
    settle();
    check_counts(2, 0, "after two groups");
    plan_stall(finished.size(), 0, 1, 40);
    ready_mode = 2;
    stream_occasion(1, 0);
    wait_stall_started(1);
    fork
      begin
        write_list.delete();
        write_list.push_back(write_entry_t'({ADDR_IRQ_ENABLE, 32'h3, 4'hf}));
        axi_write_run(3, 0, 100);
      end
      begin
        read_list.delete();
        read_list.push_back(ADDR_IRQ_STATUS);
        axi_read_run(0, 30);
      end
      begin
        align_phase(1);
        changes = irq_changes;
        core_reset_pulse(4);
      end
    join
    drop_stall_plan();
    if (write_b_edge.size() != 1 || read_data.size() != 1) begin
      fail("an AXI access did not complete across rst_n");
    end
    if (read_data[0][1:0] !== 2'b01) begin
      fail($sformatf("IRQ_STATUS read during rst_n gave %h", read_data[0]));
    end
    after_core_reset(2'b01, changes, 0, -1, 1'b0, 0);

    activity = "reset_core: 40 cycles during a group, AXI accesses inside, (0,0) offered at release";
    stream_occasion(1, 0);
    clk_steps(10);
    align_phase(0);
    changes = irq_changes;
    assert_core_reset();
    fork
      begin
        clk_steps(40);
      end
      begin
        clk_steps(4);
        check_register(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS during rst_n");
        check_register(ADDR_STATUS, 32'hff07, 32'h0, "STATUS during rst_n");
        axi_write(ADDR_IRQ_ENABLE, 32'h3);
      end
    join
    rst_n = 1'b1;
    watch_accept_edge = -1;
    watch_samples = 1'b1;
    hold_sample(sample_word(0, 0));
    after_core_reset(2'b01, changes, 0, 1, 1'b1, -1);

    activity = "reset_core: assertion at a random point of the clk cycle with smp_valid high";
    stream_occasion(0, 0);
    send_until_phase(1, 0, 5, random_below(2), held);
    #(period_ns * (0.05 + 0.8 * real'(random_below(1000)) / 1000.0));
    changes = irq_changes;
    assert_core_reset();
    clk_steps(5);
    rst_n = 1'b1;
    watch_accept_edge = -1;
    watch_samples = 1'b1;
    after_core_reset(2'b01, changes, 1, held + 1, 1'b0, 0);
    check_counts(1, 0, "at the end");

    // rst_n across the group done event
    activity = "reset_core: rst_n across the group done event";
    for (int offset = 0; offset < 8; offset++) begin
      axi_write(ADDR_IRQ_STATUS, 32'h3);
      stream_occasion(offset % 2, 0);
      wait_groups(20000);
      clk_steps(offset);
      core_reset_pulse(4);
      watch_samples = 1'b0;
      settle();
      axi_read(ADDR_IRQ_STATUS, value);
      if (value[1] !== 1'b0 || (offset >= 6 && value[0] !== 1'b1)) begin
        fail($sformatf("IRQ_STATUS %h after rst_n %0d cycles after the last beat of a group", value, offset));
      end
      if (irq !== value[0]) begin
        fail("irq does not follow IRQ_STATUS after rst_n");
      end
      recorded += value[0];
      commit();
    end
    $display("reset_core: rst_n 0 to 7 cycles after the last beat, the group done event was recorded %0d times of 8", recorded);
  endtask

  // aresetn alone
  task automatic run_reset_axi();
    int taken;
    int start_edge;
    int armed_set;
    int armed_count;
    int latency;
    int requests;
    int copied = 0;
    int dropped = 0;
    real lead_time;
    logic [31:0] value;
    watchdog_limit = 300000;
    load_case("small", 1'b0);
    program_set(0, 1'b1);
    axi_write(ADDR_IRQ_ENABLE, 32'h3);
    stream_occasion(0, 0);
    wait_groups(20000);

    // one tag error, to make both counts non-zero
    send_range(1, 0, 5);
    send_sample(sample_word(1, 7));
    settle();
    check_counts(1, 1, "before aresetn");
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS before aresetn");

    activity = "reset_axi: during sample input and AXI accesses, aclk phase 0";
    send_sample(sample_word(1, 0));
    start_edge = cycle;
    send_range(1, 1, 10);
    taken = samples_accepted;
    fork
      begin
        send_range(1, 10, 20);
      end
      begin
        write_list.delete();
        write_list.push_back(write_entry_t'({ADDR_SEQ, 32'h0155_0123, 4'hf}));
        axi_write_run(3, 0, 100);
      end
      begin
        read_list.delete();
        read_list.push_back(ADDR_ID);
        axi_read_run(0, 0);
      end
      begin
        aclk_step();
        aclk_step();
        assert_axi_reset();
        repeat (4) aclk_step();
        release_axi_reset();
      end
    join
    if (samples_accepted - taken != 10) begin
      fail("sample input stopped during aresetn");
    end
    if (read_data.size() != 0) begin
      fail("a read cut by aresetn still returned data");
    end
    fork
      begin
        write_list.delete();
        write_list.push_back(write_entry_t'({ADDR_SEQ, 32'hffff_ffff, 4'hf}));
        axi_write_run(0, 0, 100);
      end
      begin
        read_list.delete();
        read_list.push_back(ADDR_GROUP_COUNT);
        axi_read_run(0, 100);
      end
    join
    if (write_b_edge.size() != 1 || read_data.size() != 1) begin
      fail("an AXI access offered in the first aclk cycle after aresetn did not complete");
    end
    if (read_data[0][15:0] !== 16'd1) begin
      fail($sformatf("GROUP_COUNT reads %0d after aresetn", read_data[0][15:0]));
    end
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after aresetn");
    check_register(ADDR_GROUP_COUNT, 32'hffff, 32'h1, "GROUP_COUNT while checking IRQ_STATUS");
    check_register(ADDR_SEQ, 32'hffff_ffff, 32'h03ff_03ff, "SEQ written in the first cycle after aresetn");
    check_register(ADDR_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after aresetn");
    check_register(ADDR_OCCASION, 32'hffff_ffff, 32'h0, "OCCASION after aresetn");
    check_register(ADDR_RECIP, 32'hffff_ffff, 32'h0, "RECIP after aresetn");
    for (int ue = 0; ue < 8; ue++) begin
      check_register(ADDR_UE + 12'(4 * ue), 32'hffff_ffff, 32'h0, "UE entry after aresetn");
    end
    check_register(ADDR_STATUS, 32'hff03, 32'h0101, "STATUS after aresetn");
    check_counts(1, 1, "after aresetn");
    if (irq !== 1'b0) begin
      fail("irq high after aresetn");
    end
    staging_set = -2;
    send_range(1, 20, 2 * case_length);
    expect_occasion(1, start_edge, cycle);
    wait_groups(20000);
    settle();
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after a group that ran across aresetn");
    check_irq(1'b0, "IRQ_ENABLE cleared by aresetn");
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "group done enabled");

    activity = "reset_axi: during a group and a result beat, aclk phase 1";
    stream_occasion(0, 0);
    wait_groups(20000);
    settle();
    axi_write(ADDR_IRQ_ENABLE, 32'h3);
    check_counts(3, 1, "after three groups");
    plan_stall(finished.size(), 0, 1, 60);
    ready_mode = 2;
    stream_occasion(1, 0);
    wait_stall_started(2);
    align_phase(1);
    assert_axi_reset();
    repeat (4) aclk_step();
    release_axi_reset();
    fork
      begin
        read_list.delete();
        read_list.push_back(ADDR_STATUS);
        axi_read_run(0, 100);
      end
      begin
        axi_write(ADDR_IRQ_ENABLE, 32'h3);
      end
    join
    if (read_data.size() != 1 || (read_data[0] & 32'hff03) !== 32'h0101) begin
      fail("STATUS read in the first aclk cycle after aresetn is wrong");
    end
    wait_groups(20000);
    drop_stall_plan();
    settle();
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after the group");
    check_irq(1'b1, "group done after aresetn");

    // no commit, because the armed set survives aresetn
    stream_occasion(0, 0);
    wait_groups(20000);
    check_counts(5, 1, "after aresetn and two more groups");

    activity = "reset_axi: assertion at a random point of the clk cycle with rvalid waiting";
    fork
      begin
        read_list.delete();
        read_list.push_back(ADDR_ID);
        axi_read_run(0, 0);
      end
      begin
        while (!read_waiting) begin
          aclk_step();
        end
        #(period_ns * (0.05 + 0.8 * real'(random_below(1000)) / 1000.0));
        assert_axi_reset();
        repeat (4) aclk_step();
        release_axi_reset();
      end
    join
    if (read_data.size() != 0) begin
      fail("a read cut by aresetn still returned data");
    end
    check_register(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after aresetn");

    // aresetn across the group done event
    activity = "reset_axi: aresetn across the group done event";
    for (int offset = 0; offset < 8; offset++) begin
      stream_occasion(offset % 2, 0);
      wait_groups(20000);
      clk_steps(offset);
      assert_axi_reset();
      repeat (4) aclk_step();
      release_axi_reset();
      settle();
      check_register(ADDR_IRQ_STATUS, 32'h3, 32'h0, $sformatf("IRQ_STATUS after aresetn %0d cycles after the last beat", offset));
    end
    check_counts(13, 1, "after the aresetn sweep");

    // aresetn around the core's copy of a commit
    activity = "reset_axi: aresetn around the core's copy of a commit";
    load_case("commit", 1'b1);
    program_set(0, 1'b1);
    latency = commit_history[$].b_edge - commit_history[$].aw_edge;
    armed_set = 0;
    armed_count = commit_history[$].new_count;
    armed_known(armed_set, armed_count);
    for (int offset = 1; offset <= latency + 3; offset++) begin
      program_set(1 - armed_set, 1'b0);
      requests = commit_history.size();
      fork
        begin
          write_list.delete();
          write_list.push_back(write_entry_t'({ADDR_COMMIT, 32'h1, 4'hf}));
          axi_write_run(0, 0, 100);
        end
        begin
          while (commit_history.size() == requests) begin
            aclk_step();
          end
          lead_time = edge_time(commit_history[$].aw_edge + offset) - 0.05 - $realtime;
          if (lead_time <= 0.0) begin
            fail("aresetn point already passed");
          end
          #(lead_time);
          assert_axi_reset();
          repeat (4) aclk_step();
          release_axi_reset();
        end
      join
      settle();
      axi_read(ADDR_STATUS, value);
      if (value[1] !== 1'b0 || value[0] !== 1'b1) begin
        fail($sformatf("STATUS %h after aresetn cut a commit", value));
      end
      if (int'(value[15:8]) == (armed_count + 1) % 256) begin
        armed_set = 1 - armed_set;
        armed_count = int'(value[15:8]);
        copied++;
      end else if (int'(value[15:8]) == armed_count) begin
        dropped++;
      end else begin
        fail($sformatf("commit count %0d after aresetn, expected %0d or %0d", value[15:8], armed_count, armed_count + 1));
      end
      armed_known(armed_set, armed_count);
      stream_occasion(0, 0);
      wait_groups(20000);
    end
    $display("reset_axi: aresetn 50 ps before edges 1 to %0d after the COMMIT request: %0d commits copied, %0d dropped",
             latency + 3, copied, dropped);
  endtask

  // both resets
  task automatic run_reset_both();
    int held;
    watchdog_limit = 300000;
    load_case("small", 1'b0);
    program_set(0, 1'b1);
    axi_write(ADDR_IRQ_ENABLE, 32'h3);
    stream_occasion(0, 0);
    wait_groups(20000);
    settle();
    check_irq(1'b1, "group done");

    activity = "reset_both: during sample input, a group and an AXI write, aclk phase 0";
    stream_occasion(1, 0);
    fork
      begin
        write_list.delete();
        write_list.push_back(write_entry_t'({ADDR_RECIP, 32'h1_2345, 4'hf}));
        axi_write_run(8, 0, 100);
      end
      begin
        send_until_phase(0, 0, 6, 0, held);
        assert_both_resets();
        clk_steps(4);
        rst_n = 1'b1;
        watch_accept_edge = -1;
        watch_samples = 1'b1;
        clk_steps(4);
        release_axi_reset();
      end
    join
    program_set(0, 1'b1);
    if (watch_accept_edge >= 0 && watch_accept_edge <= commit_history[$].aw_edge) begin
      fail("a sample was taken before the commit after both resets");
    end
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after both resets");
    check_register(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after both resets");
    check_register(ADDR_STATUS, 32'hff03, 32'h0101, "STATUS after both resets and a commit");
    check_counts(0, 0, "after both resets");
    wait_held();
    send_range(0, held + 1, 2 * case_length);
    watch_samples = 1'b0;
    settle();
    check_register(ADDR_TAG_ERRORS, 32'hffff, 32'h0, "TAG_ERRORS after the discarded samples");
    stream_occasion(1, 0);
    wait_groups(20000);
    check_irq(1'b0, "irq after both resets");

    activity = "reset_both: during a result beat and an AXI read, aclk phase 1";
    axi_write(ADDR_IRQ_ENABLE, 32'h3);
    plan_stall(finished.size(), 0, 2, 40);
    ready_mode = 2;
    stream_occasion(1, 0);
    wait_stall_started(1);
    fork
      begin
        read_list.delete();
        read_list.push_back(ADDR_IRQ_STATUS);
        axi_read_run(0, 0);
      end
      begin
        align_phase(1);
        assert_both_resets();
        clk_steps(4);
        rst_n = 1'b1;
        watch_accept_edge = -1;
        watch_samples = 1'b1;
        hold_sample(sample_word(1, 0));
        repeat (2) aclk_step();
        release_axi_reset();
      end
    join
    drop_stall_plan();
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS read in the first aclk cycle after both resets");
    check_register(ADDR_STATUS, 32'hff07, 32'h0, "STATUS after both resets");
    program_set(0, 1'b1);
    if (watch_accept_edge >= 0 && watch_accept_edge <= commit_history[$].aw_edge) begin
      fail("a sample was taken before the commit after both resets");
    end
    wait_held();
    send_range(1, 1, 2 * case_length);
    expect_occasion(1, watch_accept_edge, cycle);
    watch_samples = 1'b0;
    wait_groups(20000);

    activity = "reset_both: aresetn at a random point, rst_n three cycles later, released in the other order";
    stream_occasion(0, 0);
    clk_steps(20);
    #(period_ns * (0.05 + 0.8 * real'(random_below(1000)) / 1000.0));
    assert_axi_reset();
    clk_steps(3);
    assert_core_reset();
    clk_steps(4);
    rst_n = 1'b1;
    watch_accept_edge = -1;
    watch_samples = 1'b1;
    clk_steps(2);
    release_axi_reset();
    check_counts(0, 0, "after overlapping resets");
    check_register(ADDR_STATUS, 32'hff07, 32'h0, "STATUS after overlapping resets");
    program_set(0, 1'b1);
    if (watch_accept_edge >= 0) begin
      fail("a sample was taken with nothing offered");
    end
    watch_samples = 1'b0;
    stream_occasion(1, 0);
    wait_groups(20000);
    check_counts(1, 0, "at the end");
  endtask

  // commit
  task automatic run_commit();
    int start;
    int request_offset;
    int response_offset;
    int release_edge;
    int assert_edge;
    int response_edge;
    int target;
    int earlier = 0;
    int later = 0;
    logic [31:0] value;
    watchdog_limit = 400000;
    load_case("commit", 1'b1);

    activity = "commit: first commit";
    aclk_step();
    start = cycle;
    program_set(0, 1'b1);
    request_offset = commit_history[$].aw_edge - start;
    response_offset = commit_history[$].b_edge - start;
    check_register(ADDR_STATUS, 32'hff03, 32'h0101, "STATUS right after the B response");
    stream_occasion(0, 0);
    wait_groups(20000);

    activity = "commit: COMMIT written during a long rst_n";
    program_set(1, 1'b0);
    align_phase(0);
    assert_core_reset();
    fork
      begin
        clk_steps(40);
        rst_n = 1'b1;
        release_edge = cycle;
      end
      begin
        clk_steps(4);
        write_list.delete();
        write_list.push_back(write_entry_t'({ADDR_COMMIT, 32'h1, 4'hf}));
        write_list.push_back(write_entry_t'({ADDR_IRQ_ENABLE, 32'h3, 4'hf}));
        axi_write_run(0, 0, 100);
      end
      begin
        clk_steps(16);
        check_register(ADDR_STATUS, 32'hff07, 32'h0002, "STATUS with a commit pending under rst_n");
      end
    join
    if (write_b_edge.size() != 2) begin
      fail("a write did not complete after the commit under rst_n");
    end
    if (write_b_edge[0] < release_edge + 6) begin
      fail($sformatf("COMMIT response at edge %0d, before the core left its reset (released after edge %0d)", write_b_edge[0],
                     release_edge));
    end
    if (write_aw_edge[1] < write_b_edge[0] || write_w_edge[1] < write_b_edge[0]) begin
      fail("a write was taken while the commit was pending");
    end
    check_register(ADDR_STATUS, 32'hff03, 32'h0101, "STATUS after the commit made under rst_n");
    stream_occasion(0, 0);
    wait_groups(20000);

    // occasion starts across an update sequence
    activity = "commit: occasion starts across an update sequence";
    target = 0;
    for (int offset = 0; offset <= response_offset + 3; offset += (offset < request_offset - 4) ? 5 : 1) begin
      wait_groups(20000);
      aclk_step();
      fork
        program_set(target, 1'b1);
        begin
          clk_steps(offset);
          stream_occasion(0, 0);
        end
      join
      wait_groups(20000);
      if (finished[$].sets[finished[$].chosen] == target) begin
        later++;
      end else begin
        earlier++;
      end
      target = 1 - target;
    end
    $display("commit: %0d occasion starts around an update sequence, %0d used the earlier set and %0d the new one",
             earlier + later, earlier, later);

    // rst_n around the commit handshake
    activity = "commit: rst_n around the commit handshake";
    for (int offset = 0; offset <= response_offset + 3; offset++) begin
      wait_groups(20000);
      target = 1 - finished[$].sets[finished[$].chosen];
      program_set(target, 1'b0);
      aclk_step();
      fork
        begin
          write_list.delete();
          write_list.push_back(write_entry_t'({ADDR_COMMIT, 32'h1, 4'hf}));
          axi_write_run(0, 0, 100);
        end
        begin
          clk_steps(offset);
          assert_core_reset();
          assert_edge = cycle + 1;
          clk_steps(4);
          rst_n = 1'b1;
        end
      join
      response_edge = write_b_edge[0];
      settle();
      axi_read(ADDR_STATUS, value);
      if (value[1] !== 1'b0) begin
        fail($sformatf("commit still pending after its response (STATUS %h)", value));
      end
      assert_edge = assert_edge + (assert_edge & 1);
      if (response_edge <= assert_edge && value[0] !== 1'b0) begin
        fail($sformatf("armed after rst_n although the COMMIT response came first (edges %0d and %0d)", response_edge, assert_edge));
      end
      if (response_edge >= assert_edge + 4 && (value[0] !== 1'b1 || value[15:8] !== 8'd1)) begin
        fail($sformatf("STATUS %h after a COMMIT that was pending under rst_n", value));
      end
      if (value[0] !== 1'b1) begin
        commit();
      end
      armed_known(target, 1);
      stream_occasion(0, 0);
      wait_groups(20000);
    end
  endtask

  // limit cases
  task automatic run_limits();
    string names [7] = '{"small", "odd", "edges", "fullscale", "ranking", "delays", "close"};
    watchdog_limit = 400000;
    foreach (names[index]) begin
      activity = {"limits: ", names[index]};
      load_case(names[index], 1'b0);
      program_set(0, 1'b1);
      stream_all((index == 1 || index == 2) ? 20 : 0);
      wait_groups(200000);
    end
  endtask

  // tags
  logic [43:0] word_list [$];

  task automatic send_words();
    foreach (word_list[index]) begin
      send_sample(word_list[index]);
    end
    word_list.delete();
  endtask

  task automatic add_range(input int occasion, input int from, input int to);
    for (int index = from; index < to; index++) begin
      word_list.push_back(sample_word(occasion, index));
    end
  endtask

  task automatic add_tag(input int occasion, input int index, input logic [11:0] tag);
    logic [43:0] word = sample_word(occasion, index);
    word_list.push_back({tag, word[31:0]});
  endtask

  task automatic check_tag_error(input int errors, input string what);
    settle();
    check_register(ADDR_TAG_ERRORS, 32'hffff, 32'(errors), what);
    check_register(ADDR_IRQ_STATUS, 32'h2, 32'h2, what);
    check_irq(1'b1, what);
    axi_write(ADDR_IRQ_STATUS, 32'h2);
    check_register(ADDR_IRQ_STATUS, 32'h2, 32'h0, what);
    check_irq(1'b0, what);
  endtask

  // the (0,0) must find a free half at once
  task automatic clean_occasion(input int occasion, input int wait_limit);
    int offered = cycle;
    int first_edge;
    send_sample(sample_word(occasion, 0));
    first_edge = cycle;
    if (first_edge - offered > wait_limit) begin
      fail($sformatf("(0,0) waited %0d cycles for a free half", first_edge - offered));
    end
    send_range(occasion, 1, 2 * case_length);
    expect_occasion(occasion, first_edge, cycle);
  endtask

  task automatic run_tags();
    int errors = 0;
    int length;
    int held;
    int changes;
    watchdog_limit = 200000;
    load_case("small", 1'b0);
    length = case_length;
    program_set(0, 1'b1);
    axi_write(ADDR_IRQ_ENABLE, 32'h2);

    activity = "tags: samples before the first (0,0)";
    add_tag(0, 5, {2'd0, 10'd5});
    add_tag(0, 6, {2'd1, 10'd0});
    add_tag(0, 7, {2'd2, 10'd0});
    add_tag(0, 8, {2'd3, 10'd1023});
    add_tag(0, 9, {2'd1, 10'(length - 1)});
    add_tag(0, 10, {2'd0, 10'(length)});
    send_words();
    settle();
    check_register(ADDR_TAG_ERRORS, 32'hffff, 32'h0, "discarded samples before the first (0,0)");
    check_register(ADDR_IRQ_STATUS, 32'h2, 32'h0, "discarded samples before the first (0,0)");
    stream_occasion(0, 0);

    activity = "tags: antenna 2 inside an occasion";
    add_range(1, 0, 6);
    add_tag(1, 6, {2'd2, 10'd6});
    add_range(1, 7, 2 * length);
    send_words();
    check_tag_error(++errors, "antenna 2");
    clean_occasion(1, 8);

    activity = "tags: repeated tag";
    add_range(0, 0, 8);
    add_range(0, 7, 2 * length);
    send_words();
    check_tag_error(++errors, "repeated tag");

    activity = "tags: missing tag";
    add_range(1, 0, length + 3);
    add_range(1, length + 4, 2 * length);
    send_words();
    check_tag_error(++errors, "missing tag");
    clean_occasion(0, 8);

    activity = "tags: out of order";
    add_range(0, 0, length + 4);
    add_range(0, length + 5, length + 6);
    add_range(0, length + 4, length + 5);
    add_range(0, length + 6, 2 * length);
    send_words();
    check_tag_error(++errors, "out-of-order tags");

    activity = "tags: subcarrier M";
    add_range(1, 0, 5);
    add_tag(1, 5, {2'd0, 10'(length)});
    add_range(1, 6, 2 * length);
    send_words();
    check_tag_error(++errors, "subcarrier M");

    activity = "tags: (0,0) inside an occasion";
    add_range(1, 0, length + 3);
    send_words();
    clean_occasion(0, 8);
    check_tag_error(++errors, "(0,0) inside an occasion");

    activity = "tags: last sample missing";
    add_range(1, 0, 2 * length - 1);
    send_words();
    clean_occasion(1, 8);
    check_tag_error(++errors, "last sample missing");

    activity = "tags: wrong last tag";
    add_range(0, 0, 2 * length - 1);
    add_tag(0, 2 * length - 1, {2'd1, 10'(length - 2)});
    send_words();
    check_tag_error(++errors, "wrong last tag");

    activity = "tags: stray tag while idle";
    add_tag(0, 3, {2'd2, 10'd0});
    send_words();
    clean_occasion(0, 8);
    wait_groups(20000);
    settle();
    check_register(ADDR_TAG_ERRORS, 32'hffff, 32'(errors), "stray tag while idle");
    check_register(ADDR_IRQ_STATUS, 32'h2, 32'h0, "stray tag while idle");

    // the source resumes mid-occasion after rst_n
    activity = "tags: rst_n pulsed mid-occasion";
    axi_write(ADDR_IRQ_STATUS, 32'h3);
    send_until_phase(0, 0, 9, 0, held);
    changes = irq_changes;
    core_reset_pulse(4);
    after_core_reset(2'b00, changes, 0, held + 1, 1'b0, 1);
    check_counts(1, 0, "after rst_n mid-occasion");

    // two occasions back to back
    activity = "tags: two occasions back to back";
    clean_occasion(0, 8);
    clean_occasion(1, 8);
    wait_groups(20000);
    check_counts(3, 0, "at the end");
  endtask

  // register interface
  logic [31:0] shadow [64];

  function automatic logic [11:0] staged_address(int index);
    logic [11:0] addresses [12] = '{ADDR_SEQ, ADDR_OCCASION, ADDR_RECIP, ADDR_IRQ_ENABLE, 12'h040, 12'h044, 12'h048,
                                    12'h04c, 12'h050, 12'h054, 12'h058, 12'h05c};
    return addresses[index];
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) begin
        shadow[addr[7:2]][8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
  endfunction

  task automatic check_shadow(input string what);
    read_list.delete();
    for (int index = 0; index < 12; index++) begin
      read_list.push_back(staged_address(index));
    end
    axi_read_run(0, 100);
    for (int index = 0; index < 12; index++) begin
      logic [11:0] addr = staged_address(index);
      if (read_data[index] !== (shadow[addr[7:2]] & register_mask(addr))) begin
        fail($sformatf("%s: 0x%03h reads %h, expected %h", what, addr, read_data[index], shadow[addr[7:2]] & register_mask(addr)));
      end
    end
  endtask

  task automatic run_axi();
    logic [11:0] unmapped [10] = '{12'h004, 12'h02c, 12'h030, 12'h03c, 12'h060, 12'h07c, 12'h100, 12'h800, 12'hffc, 12'h006};
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] old_value;
    int written;
    int same_cycle = 0;
    watchdog_limit = 200000;
    load_case("small", 1'b0);
    staging_set = -2;
    for (int index = 0; index < 64; index++) begin
      shadow[index] = '0;
    end

    activity = "axi: reset values and ID";
    check_register(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
    check_register(ADDR_ID | 12'h3, 32'hffff_ffff, ID_VALUE, "ID with address bits [1:0] set");
    axi_write(ADDR_ID, 32'h0);
    check_register(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    check_register(ADDR_COMMIT, 32'hffff_ffff, 32'h0, "COMMIT");
    check_register(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS after reset");
    check_register(ADDR_IRQ_STATUS, 32'hffff_ffff, 32'h0, "IRQ_STATUS after reset");
    check_counts(0, 0, "after reset");
    check_shadow("reset values");

    activity = "axi: byte strobes";
    for (int index = 0; index < 48; index++) begin
      addr = staged_address(random_below(12));
      data = next_random();
      write_list.delete();
      write_list.push_back(write_entry_t'({addr, data, 4'(random_below(16))}));
      shadow_write(addr, data, write_list[0].strb);
      axi_write_run(0, 0, 100);
      if (index % 8 == 7) begin
        check_shadow("after strobed writes");
      end
    end

    activity = "axi: unmapped and read-only addresses";
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], next_random());
    end
    foreach (unmapped[index]) begin
      check_register(unmapped[index], 32'hffff_ffff, 32'h0, "unmapped address");
    end
    axi_write(ADDR_STATUS, 32'hffff_ffff);
    axi_write(ADDR_GROUP_COUNT, 32'hffff_ffff);
    axi_write(ADDR_TAG_ERRORS, 32'hffff_ffff);
    axi_write(ADDR_COMMIT, 32'h0);
    axi_write(ADDR_COMMIT, 32'hffff_fffe);
    axi_write(ADDR_COMMIT, 32'h1, 4'b1110);
    check_register(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS after writes that request no commit");
    check_counts(0, 0, "after writes to read-only registers");
    check_shadow("after unmapped and read-only writes");

    activity = "axi: address and data order";
    for (int lead = -3; lead <= 3; lead += 3) begin
      addr = staged_address(4 + lead + 3);
      data = next_random();
      write_list.delete();
      write_list.push_back(write_entry_t'({addr, data, 4'hf}));
      shadow_write(addr, data, 4'hf);
      axi_write_run(lead, 0, 100);
      if (write_b_edge.size() != 1) begin
        fail("write did not complete");
      end
      if ((lead > 0 && write_aw_edge[0] >= write_w_edge[0]) || (lead < 0 && write_w_edge[0] >= write_aw_edge[0])) begin
        fail($sformatf("address and data were not taken in the intended order (lead %0d)", lead));
      end
      if (write_b_edge[0] <= write_aw_edge[0] || write_b_edge[0] <= write_w_edge[0]) begin
        fail("write response before the address and data were taken");
      end
    end
    check_shadow("after writes in both orders");

    activity = "axi: back-to-back accesses";
    write_list.delete();
    for (int index = 0; index < 12; index++) begin
      addr = staged_address(index);
      data = next_random();
      write_list.push_back(write_entry_t'({addr, data, 4'hf}));
      shadow_write(addr, data, 4'hf);
    end
    axi_write_run(0, 0, 100);
    if (write_b_edge.size() != 12) begin
      fail("back-to-back writes did not complete");
    end
    check_shadow("after back-to-back writes");
    write_list.delete();
    for (int index = 0; index < 24; index++) begin
      addr = staged_address(random_below(12));
      data = next_random();
      write_list.push_back(write_entry_t'({addr, data, 4'(random_below(16))}));
      shadow_write(addr, data, write_list[index].strb);
    end
    read_list.delete();
    for (int index = 0; index < 24; index++) begin
      read_list.push_back(ADDR_ID);
    end
    fork
      axi_write_run(0, 30, 50);
      axi_read_run(30, 50);
    join
    if (write_b_edge.size() != 24 || read_data.size() != 24) begin
      fail("accesses with gaps and back-pressure did not complete");
    end
    foreach (read_data[index]) begin
      if (read_data[index] !== ID_VALUE) begin
        fail("ID read during writes is wrong");
      end
    end
    check_shadow("after accesses with gaps and back-pressure");

    // read and write in one cycle
    activity = "axi: read and write in the same cycle";
    for (int trial = 0; trial < 12; trial++) begin
      addr = staged_address(trial % 3);
      old_value = shadow[addr[7:2]] & register_mask(addr);
      data = next_random();
      write_list.delete();
      write_list.push_back(write_entry_t'({addr, data, 4'hf}));
      read_list.delete();
      read_list.push_back((trial % 4 == 3) ? ADDR_UE : addr);
      fork
        axi_write_run(trial % 3 - 1, 0, 100);
        begin
          repeat (trial / 6) aclk_step();
          axi_read_run(0, 100);
        end
      join
      shadow_write(addr, data, 4'hf);
      written = (write_aw_edge[0] > write_w_edge[0]) ? write_aw_edge[0] : write_w_edge[0];
      if (trial % 4 == 3) begin
        if (read_data[0] !== (shadow[ADDR_UE[7:2]] & register_mask(ADDR_UE))) begin
          fail("a read of another register during a write is wrong");
        end
      end else if (read_ar_edge[0] <= written) begin
        if (read_ar_edge[0] == written) begin
          same_cycle++;
        end
        if (read_data[0] !== old_value) begin
          fail($sformatf("read taken at edge %0d with the write taken at %0d returned %h, expected the old value %h",
                         read_ar_edge[0], written, read_data[0], old_value));
        end
      end else if (read_ar_edge[0] > write_b_edge[0]) begin
        if (read_data[0] !== (data & register_mask(addr))) begin
          fail("a read after the write response returned the old value");
        end
      end else if (read_data[0] !== old_value && read_data[0] !== (data & register_mask(addr))) begin
        fail("a read during a write returned neither the old nor the new value");
      end
    end
    if (same_cycle == 0) begin
      fail("no read was taken in the same aclk cycle as a write");
    end

    activity = "axi: commit, status and interrupts";
    axi_write(ADDR_IRQ_ENABLE, 32'h0);
    program_set(0, 1'b1);
    check_register(ADDR_STATUS, 32'hffff_ffff, 32'h0101, "STATUS after the first commit");
    stream_occasion(0, 0);
    clk_steps(4);
    check_register(ADDR_STATUS, 32'h4, 32'h4, "STATUS busy during a group");
    wait_groups(20000);
    settle();
    check_register(ADDR_STATUS, 32'hffff_ffff, 32'h0101, "STATUS after the group");
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h1, "group done");
    check_irq(1'b0, "group done with the interrupt disabled");
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "group done enabled");
    axi_write(ADDR_IRQ_STATUS, 32'h0);
    axi_write(ADDR_IRQ_STATUS, 32'h1, 4'b1110);
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after writes that clear nothing");
    check_irq(1'b1, "IRQ_STATUS after writes that clear nothing");
    axi_write(ADDR_IRQ_STATUS, 32'h1);
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after W1C");
    check_irq(1'b0, "IRQ_STATUS after W1C");

    send_range(1, 0, 4);
    send_sample(sample_word(1, 5));
    settle();
    check_counts(1, 1, "after a tag error");
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h2, "tag error");
    check_irq(1'b0, "tag error with only group done enabled");
    axi_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "tag error enabled");
    axi_write(ADDR_IRQ_ENABLE, 32'h3);
    check_register(ADDR_IRQ_ENABLE, 32'hffff_ffff, 32'h3, "IRQ_ENABLE");
    stream_occasion(1, 0);
    wait_groups(20000);
    settle();
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h3, "both interrupt bits");
    axi_write(ADDR_IRQ_STATUS, 32'h2);
    check_register(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after clearing the tag error");
    check_irq(1'b1, "group done still set");
    axi_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(1'b0, "both bits cleared");
    check_counts(2, 1, "at the end");
    check_register(ADDR_STATUS, 32'hffff_ffff, 32'h0101, "STATUS at the end");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    drive_ns = period_ns / 10.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9e37_79b9 ^ seed;
      void'(next_random());
    end
    fork
      run_clocks();
    join_none
    activity = test_name;
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "stall": run_stall();
      "stall_directed": run_stall_directed();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "commit": run_commit();
      "limits": run_limits();
      "tags": run_tags();
      "axi": run_axi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
