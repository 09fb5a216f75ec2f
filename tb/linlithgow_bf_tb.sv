`timescale 1ns/1ps
// ============================================================================
// linlithgow_bf_tb.sv  Self-checking top-level testbench
// ============================================================================

`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module linlithgow_bf_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core         = 1'b0;
  logic         clk_cfg          = 1'b0;
  logic         rst_core_n       = 1'b1;
  logic         rst_cfg_n        = 1'b1;
  logic         spec_valid       = 1'b0;
  logic         spec_chirp_start = 1'b0;
  logic [2:0]   spec_pixel       = '0;
  logic [5:0]   spec_bin         = '0;
  logic [255:0] spec_data        = '0;
  logic         det_valid;
  logic         det_ready        = 1'b1;
  logic [47:0]  det_data;
  logic         cfg_req          = 1'b0;
  logic         cfg_write        = 1'b0;
  logic [3:0]   cfg_addr         = '0;
  logic [31:0]  cfg_wdata        = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en          = 1'b0;
  logic         test_mode        = 1'b0;
  logic [8:0]   scan_in          = '0;
  logic [8:0]   scan_out;

  linlithgow_bf dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .spec_valid      (spec_valid),
    .spec_chirp_start(spec_chirp_start),
    .spec_pixel      (spec_pixel),
    .spec_bin        (spec_bin),
    .spec_data       (spec_data),
    .det_valid       (det_valid),
    .det_ready       (det_ready),
    .det_data        (det_data),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [3:0] CONTROL             = 4'd0;
  localparam logic [3:0] CFAR_SCALE          = 4'd1;
  localparam logic [3:0] MAGNITUDE_THRESHOLD = 4'd2;
  localparam logic [3:0] NOISE_FLOOR         = 4'd3;
  localparam logic [3:0] PEAK_DROPS          = 4'd4;
  localparam logic [3:0] FIFO_DROPS          = 4'd5;
  localparam logic [3:0] FRAME_DROPS         = 4'd6;
  localparam logic [3:0] STATUS              = 4'd7;
  localparam logic [3:0] RANGE_START         = 4'd8;

  localparam real CFG_PERIOD_NS  = 40.0;
  localparam real CFG_PHASE_NS   = 13.7;
  localparam real DRIVE_NS       = 1.0;
  localparam int  ACK_TIMEOUT    = 2000;
  localparam int  LATENCY_LIMIT  = 24;
  localparam int  FRAME_BEATS    = 512;
  localparam int  FIFO_CAPACITY  = 33;
  localparam int  READOUT_CYCLES = 512 + 40;
  localparam int  TAG_MODULUS    = 2048;

  // Reset pulse on clk_cfg, above the 3 clk_core plus 2 clk_cfg cycles required
  localparam real CFG_RESET_NS   = 200.0;

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  string test_name      = "workload";
  int    seed           = 1;
  real   core_period_ns = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.333;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_cfg starts at an odd phase so that its edges drift across clk_core
  initial begin
    #(CFG_PHASE_NS);
    forever begin
      clk_cfg = ~clk_cfg;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  int core_edge = 0;

  always @(posedge clk_core) core_edge++;

  // ==========================================================================
  // Errors, random numbers and watchdog
  // ==========================================================================

  int  errors      = 0;
  bit  finished    = 1'b0;
  real watchdog_ns = 300000.0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20 && !finished) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // The calling process is parked after $finish, which lets it run on to its
  // next wait, so that nothing prints after the verdict
  task automatic finish_run();
    if (finished) return;
    if (errors > 20) $display("%0d errors in all", errors);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  function automatic void extend_watchdog(real nanoseconds);
    watchdog_ns = $realtime + nanoseconds;
  endfunction

  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog expired in test %s", test_name));
        finish_run();
      end
    end
  end

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic logic [31:0] register_mask(logic [3:0] address);
    case (address)
      CONTROL:             return 32'h0000_0001;
      CFAR_SCALE:          return 32'h0000_00ff;
      MAGNITUDE_THRESHOLD: return 32'h0007_ffff;
      NOISE_FLOOR:         return 32'h003f_ffff;
      RANGE_START:         return 32'h0000_01ff;
      default:             return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [3:0] address);
    return (address == CFAR_SCALE) ? 32'h30 : 32'h0;
  endfunction

  function automatic string describe(logic [47:0] record);
    return $sformatf("bin %0d position %0d magnitude %0d tag %0d",
                     record[8:0], record[17:9], record[36:18], record[47:37]);
  endfunction

  // ==========================================================================
  // Frame tracker
  // ==========================================================================

  // Follows the frame rules at the spectra port to know the edge T that
  // samples each frame's 512th beat and the chirp tag of each frame.
  bit   tracker_enable   = 1'b0;
  bit   tracker_in_frame = 1'b0;
  int   tracker_beat     = 0;
  int   tracker_tag      = 0;
  int   chirp_count      = 0;
  int   ignore_until     = 0;
  int   frame_end_edge[int];
  int   frame_tags[$];
  int   frame_ends[$];

  function automatic void tracker_core_reset();
    tracker_enable   = 1'b0;
    tracker_in_frame = 1'b0;
    chirp_count      = 0;
    ignore_until     = 32'h7fff_ffff;
  endfunction

  // Beats at the first two edges after rst_core_n rises are still in reset
  function automatic void tracker_core_release(int first_edge);
    ignore_until = first_edge + 1;
  endfunction

  function automatic void track_beat(int edge_number, bit chirp, logic [2:0] pixel, logic [5:0] group);
    int expected_pixel;
    int expected_group;
    if (edge_number <= ignore_until) return;
    if (chirp) begin
      tracker_in_frame = 1'b0;
      if (tracker_enable && pixel == 0 && group == 0) begin
        tracker_in_frame = 1'b1;
        tracker_beat     = 1;
        tracker_tag      = chirp_count;
      end
      chirp_count = (chirp_count + 1) % TAG_MODULUS;
    end else if (tracker_in_frame) begin
      expected_pixel = tracker_beat / 64;
      expected_group = tracker_beat % 64;
      if (pixel == expected_pixel && group == expected_group) tracker_beat++;
      else tracker_in_frame = 1'b0;
    end
    if (tracker_in_frame && tracker_beat == FRAME_BEATS) begin
      tracker_in_frame            = 1'b0;
      frame_end_edge[tracker_tag] = edge_number;
      frame_tags.push_back(tracker_tag);
      frame_ends.push_back(edge_number);
    end
  endfunction

  // ==========================================================================
  // Spectra port drivers
  // ==========================================================================

  real core_drive_ns = -1.0;

  task automatic next_core_cycle();
    @(posedge clk_core);
    #(DRIVE_NS);
    core_drive_ns = $realtime;
  endtask

  // Inputs change only DRIVE_NS after a rising clk_core edge, so that the
  // monitors see what the next edge samples. Register accesses return on
  // clk_cfg, so the first drive after one waits for the next clk_core edge.
  task automatic align_core();
    if ($realtime != core_drive_ns) next_core_cycle();
  endtask

  task automatic drive_idle(bit ready);
    align_core();
    spec_valid       = 1'b0;
    spec_chirp_start = next_random() % 2 == 1;
    spec_pixel       = next_random() % 8;
    spec_bin         = next_random() % 64;
    for (int word = 0; word < 8; word++) spec_data[32 * word +: 32] = next_random();
    det_ready = ready;
  endtask

  task automatic drive_beat(bit chirp, logic [2:0] pixel, logic [5:0] group, logic [255:0] data, bit ready);
    align_core();
    spec_valid       = 1'b1;
    spec_chirp_start = chirp;
    spec_pixel       = pixel;
    spec_bin         = group;
    spec_data        = data;
    det_ready        = ready;
    track_beat(core_edge + 1, chirp, pixel, group);
  endtask

  task automatic idle_cycles(int count, bit ready);
    repeat (count) begin
      drive_idle(ready);
      next_core_cycle();
    end
  endtask

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  typedef struct {
    int          cycle;
    bit          write;
    logic [3:0]  address;
    logic [31:0] data;
  } access_t;

  int  cfg_resets       = 0;
  int  requests_raised  = 0;
  real cfg_release_ns   = 0.0;
  real core_release_ns  = 0.0;

  always @(negedge rst_cfg_n) cfg_resets++;
  always @(posedge rst_cfg_n) cfg_release_ns = $realtime;
  always @(posedge rst_core_n) core_release_ns = $realtime;

  // With both domains settled, cfg_ack is sampled 5 to 8 clk_cfg edges after
  // the edge that precedes the request. That is C1 from C0+3 to C0+5, with C0
  // one or two edges after the raise, the second when the bridge still ends
  // the previous access.
  localparam int ACK_EDGES_LEAST = 5;
  localparam int ACK_EDGES_MOST  = 8;
  localparam real SETTLED_NS     = 300.0;

  // The request is raised DRIVE_NS after a clk_cfg edge and held until cfg_ack
  // is sampled, then kept low for one cycle. A clk_cfg reset ends the access
  // with done low.
  task automatic cfg_access(bit write, logic [3:0] address, logic [31:0] data, bit wait_edge,
                            output logic [31:0] read_data, output bit done);
    int  resets_at_start;
    bit  settled;
    real raised_ns;
    done      = 1'b0;
    read_data = '0;
    if (wait_edge) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
    resets_at_start = cfg_resets;
    raised_ns = $realtime;
    settled   = rst_core_n;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    requests_raised++;
    for (int cycle = 0; cycle < ACK_TIMEOUT && !done; cycle++) begin
      @(negedge clk_cfg);
      if (cfg_resets != resets_at_start) break;

      // A release in the time step of the raise is recorded only by now
      if (cycle == 0 && (raised_ns - core_release_ns < SETTLED_NS || raised_ns - cfg_release_ns < SETTLED_NS))
        settled = 1'b0;
      if (!rst_core_n) settled = 1'b0;
      if (cfg_ack) begin
        read_data = cfg_rdata;
        done      = 1'b1;
        if (settled && (cycle + 1 < ACK_EDGES_LEAST || cycle + 1 > ACK_EDGES_MOST))
          report_error($sformatf("cfg_ack for address %0d sampled %0d clk_cfg edges after the request", address, cycle + 1));
      end
    end
    if (cfg_resets != resets_at_start) begin
      cfg_req = 1'b0;
      return;
    end
    if (!done) report_error($sformatf("no cfg_ack within %0d clk_cfg cycles for address %0d", ACK_TIMEOUT, address));
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_req   = 1'b0;
    cfg_write = next_random() % 2 == 1;
    cfg_addr  = next_random() % 16;
    cfg_wdata = next_random();
    if (done && write && address == CONTROL) tracker_enable = data[0];
  endtask

  // cfg_req stays high after each acknowledge with the next command, which
  // the port takes as a new request
  task automatic held_request_chain(access_t chain[$]);
    bit done;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    foreach (chain[i]) begin
      cfg_req   = 1'b1;
      cfg_write = chain[i].write;
      cfg_addr  = chain[i].address;
      cfg_wdata = chain[i].data;
      requests_raised++;
      done = 1'b0;
      for (int cycle = 0; cycle < ACK_TIMEOUT && !done; cycle++) begin
        @(negedge clk_cfg);
        if (cfg_ack) begin
          done = 1'b1;
          if (!chain[i].write && cfg_rdata !== chain[i].data)
            report_error($sformatf("held request %0d: register %0d read 0x%08h, expected 0x%08h", i,
                                   chain[i].address, cfg_rdata, chain[i].data));
        end
      end
      if (!done) report_error($sformatf("held request %0d: no cfg_ack", i));
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
    cfg_req = 1'b0;
  endtask

  task automatic write_register(logic [3:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    cfg_access(1'b1, address, data, 1'b1, unused, done);
  endtask

  task automatic read_register(logic [3:0] address, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, address, '0, 1'b1, data, done);
  endtask

  task automatic check_register(logic [3:0] address, logic [31:0] expected, string context_text);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %0d read 0x%08h, expected 0x%08h", context_text, address, value, expected));
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  typedef enum {EXPECT_NONE, EXPECT_CASE, EXPECT_LIST, EXPECT_COLLECT} expect_mode_t;

  expect_mode_t expect_mode   = EXPECT_NONE;
  bit           checks_on     = 1'b0;
  bit           check_latency = 1'b0;
  int           origin        = 0;

  // Case transfers (stream cycle and record) and directed records (record only)
  int          expected_cycle[$];
  logic [47:0] expected_record[$];
  int          expected_index = 0;
  logic [47:0] directed_record[$];
  int          directed_latency[$];
  int          directed_index = 0;
  logic [47:0] collected_record[$];
  int          transfer_mismatches = 0;

  // Every transfer of the run, for the figures
  int          transfer_edge[$];
  logic [47:0] transfer_record[$];
  int          largest_latency = -1000;
  int          idle_start_edge = 32'h7fff_ffff;

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_reset = 1'b1;
  logic [47:0] last_data  = '0;
  int          presented_edge = 0;

  function automatic void take_transfer(int edge_number, logic [47:0] record);
    int latency;
    int bin;
    bin = int'(record[8:0]);
    latency = -1;
    if (frame_end_edge.exists(int'(record[47:37]))) begin
      latency = presented_edge - (frame_end_edge[int'(record[47:37])] + 3 + bin);
      if (latency > largest_latency) largest_latency = latency;
      if (check_latency && latency > LATENCY_LIMIT)
        report_error($sformatf("latency %0d cycles above %0d for %s", latency, LATENCY_LIMIT, describe(record)));
    end else if (check_latency) begin
      report_error($sformatf("record of no completed frame: %s", describe(record)));
    end
    if (edge_number >= idle_start_edge) report_error($sformatf("record in the idle window: %s", describe(record)));
    transfer_edge.push_back(edge_number);
    transfer_record.push_back(record);

    case (expect_mode)
      EXPECT_CASE: begin
        if (expected_index >= expected_cycle.size()) begin
          transfer_mismatches++;
          if (transfer_mismatches <= 5)
            report_error($sformatf("unexpected transfer at cycle %0d: %s", edge_number - origin, describe(record)));
        end else if (expected_cycle[expected_index] != edge_number - origin || expected_record[expected_index] !== record) begin
          transfer_mismatches++;
          if (transfer_mismatches <= 5)
            report_error($sformatf("transfer %0d: expected cycle %0d %s, got cycle %0d %s", expected_index,
                                   expected_cycle[expected_index], describe(expected_record[expected_index]),
                                   edge_number - origin, describe(record)));
        end
        expected_index++;
      end
      EXPECT_LIST: begin
        if (directed_index >= directed_record.size())
          report_error($sformatf("unexpected record %s", describe(record)));
        else if (directed_record[directed_index] !== record)
          report_error($sformatf("record %0d: expected %s, got %s", directed_index,
                                 describe(directed_record[directed_index]), describe(record)));
        else if (directed_latency[directed_index] >= 0 && directed_latency[directed_index] != latency)
          report_error($sformatf("record %0d loaded %0d cycles after its bank read, expected %0d: %s", directed_index,
                                 latency, directed_latency[directed_index], describe(record)));
        directed_index++;
      end
      EXPECT_COLLECT: collected_record.push_back(record);
      default: report_error($sformatf("record where none may leave: %s", describe(record)));
    endcase
  endfunction

  // Outputs are sampled at the falling edge, which in a zero-delay simulation
  // gives the value that the next rising edge samples.
  always @(negedge clk_core) begin
    int next_edge;
    next_edge = core_edge + 1;
    if (checks_on) begin
      if ($isunknown(det_valid) || (det_valid && $isunknown(det_data)))
        report_error("det_valid or det_data unknown after reset");
      if (!rst_core_n && det_valid) report_error("det_valid high while rst_core_n is asserted");
      if (last_valid && !last_ready && rst_core_n && !last_reset) begin
        if (!det_valid) report_error("det_valid fell while det_ready was low");
        else if (det_data !== last_data)
          report_error($sformatf("det_data changed while det_ready was low: %s to %s", describe(last_data), describe(det_data)));
      end
      if (det_valid && (!last_valid || last_ready)) presented_edge = next_edge - 1;
      if (det_valid && det_ready) take_transfer(next_edge, det_data);
    end
    last_valid = det_valid;
    last_ready = det_ready;
    last_reset = !rst_core_n;
    last_data  = det_data;
  end

  logic last_ack = 1'b0;
  int   acks     = 0;

  always @(negedge clk_cfg) begin
    if (checks_on) begin
      if ($isunknown(cfg_ack) || $isunknown(cfg_rdata)) report_error("cfg_ack or cfg_rdata unknown after reset");
      if (cfg_ack && !rst_cfg_n) report_error("cfg_ack high while rst_cfg_n is asserted");
      if (cfg_ack && last_ack) report_error("cfg_ack high for more than one clk_cfg cycle");
      if (cfg_ack && !cfg_req) report_error("cfg_ack without a request");
      if (cfg_rdata !== '0 && !(cfg_ack && cfg_req && !cfg_write))
        report_error($sformatf("cfg_rdata 0x%08h outside the acknowledge of a read", cfg_rdata));
      if (cfg_ack) acks++;
    end
    last_ack = cfg_ack;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets start high and fall twice. The first fall comes before any
  // clock edge, so that a four-state simulation never clocks unknown state.
  // The second comes once the reset synchronizers hold ones, because a
  // two-state simulation starts them at 0 and registers behind gated clocks
  // then see no fall at the first.
  task automatic start_up();
    #(DRIVE_NS);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (3) @(posedge clk_cfg);
    #(DRIVE_NS);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (3) @(posedge clk_cfg);
    #(DRIVE_NS);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    next_core_cycle();
    drive_idle(1'b1);
    repeat (3) @(posedge clk_core);
    checks_on = 1'b1;
    #(CFG_RESET_NS);
    tracker_core_reset();
    next_core_cycle();
    rst_core_n = 1'b1;
    tracker_core_release(core_edge + 1);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    rst_cfg_n = 1'b1;
    first_access_after_reset(CFAR_SCALE, 32'h30, "first access after the initial resets");
  endtask

  // A read raised in the cycle in which the reset ends must still be served
  task automatic first_access_after_reset(logic [3:0] address, logic [31:0] expected, string context_text);
    logic [31:0] value;
    bit          done;
    cfg_access(1'b0, address, '0, 1'b0, value, done);
    if (!done) report_error($sformatf("%s: no acknowledge", context_text));
    else if (value !== expected)
      report_error($sformatf("%s: register %0d read 0x%08h, expected 0x%08h", context_text, address, value, expected));
  endtask

  // Asserted at once, released DRIVE_NS after a clk_core edge
  task automatic pulse_core_reset(int cycles);
    rst_core_n = 1'b0;
    tracker_core_reset();
    repeat (cycles - 1) @(posedge clk_core);
    next_core_cycle();
    rst_core_n = 1'b1;
    tracker_core_release(core_edge + 1);
  endtask

  // Asserted at once with the request dropped, released DRIVE_NS after a clk_cfg edge
  task automatic pulse_cfg_reset();
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    #(CFG_RESET_NS);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    rst_cfg_n = 1'b1;
  endtask

  // ==========================================================================
  // Test cases from the reference model
  // ==========================================================================

  typedef struct {
    bit           beat;
    int           count;
    bit           chirp;
    logic [2:0]   pixel;
    logic [5:0]   group;
    bit           ready;
    logic [255:0] data;
  } step_t;

  typedef struct {
    int cycle;
    int length;
  } reset_t;

  step_t       steps[$];
  access_t     setup_writes[$];
  access_t     accesses[$];
  reset_t      core_resets[$];
  int          expected_frame_cycle[$];
  int          expected_frame_tag[$];
  logic [15:0] expected_counters[3];
  int          expected_level  = 0;
  bit          counters_given  = 1'b0;
  bit          level_given     = 1'b0;
  int          stream_cycles   = 0;
  int          driven_cycle    = -1;
  bit          stream_done     = 1'b0;
  real         load_start_ns   = 0.0;
  real         load_end_ns     = 0.0;
  real         idle_start_ns   = 0.0;
  real         idle_end_ns     = 0.0;

  function automatic bit content_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b0;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void parse_stimulus(string line, int line_number);
    step_t   step;
    access_t access;
    reset_t  reset;
    int      fields;
    int      value[4];
    string   domain;
    step = '{default: '0};
    case (line[0])
      "S": begin
        fields = $sscanf(line, "S %d %h", value[0], access.data);
        access.cycle   = 0;
        access.write   = 1'b1;
        access.address = value[0];
        if (fields == 2) setup_writes.push_back(access);
      end
      "B": begin
        fields = $sscanf(line, "B %d %d %d %d %h", value[0], value[1], value[2], value[3], step.data);
        step.beat  = 1'b1;
        step.count = 1;
        step.chirp = value[0] != 0;
        step.pixel = value[1];
        step.group = value[2];
        step.ready = value[3] != 0;
        if (fields == 5) steps.push_back(step);
      end
      "I": begin
        fields = $sscanf(line, "I %d %d", step.count, value[0]);
        step.ready = value[0] != 0;
        if (fields == 2) steps.push_back(step);
      end
      "W", "R": begin
        fields = $sscanf(line.substr(2, line.len() - 1), "%d %d %h", access.cycle, value[0], access.data);
        access.write   = line[0] == "W";
        access.address = value[0];
        if (fields == 3) accesses.push_back(access);
      end
      "X": begin
        fields = $sscanf(line, "X %s %d %d", domain, reset.cycle, reset.length);
        if (fields == 3 && domain != "core") fields = 0;
        if (fields == 3) core_resets.push_back(reset);
      end
      default: fields = -1;
    endcase
    if (fields < 2) report_error($sformatf("stimulus line %0d not understood: %s", line_number, line));
  endfunction

  function automatic void parse_expected(string line, int line_number);
    int          fields;
    int          value[3];
    logic [47:0] record;
    case (line[0])
      "T": begin
        fields = $sscanf(line, "T %d %h", value[0], record);
        expected_cycle.push_back(value[0]);
        expected_record.push_back(record);
      end
      "F": begin
        fields = $sscanf(line, "F %d %d %d", value[0], value[1], value[2]);
        expected_frame_cycle.push_back(value[1]);
        expected_frame_tag.push_back(value[2]);
        if (fields == 3) fields = 2;
      end
      "C": begin
        fields = $sscanf(line, "C %d %d %d", value[0], value[1], value[2]);
        for (int i = 0; i < 3; i++) expected_counters[i] = value[i];
        counters_given = fields == 3;
        if (fields == 3) fields = 2;
      end
      "L": begin
        fields = $sscanf(line, "L %d", expected_level);
        level_given = fields == 1;
        if (fields == 1) fields = 2;
      end
      default: fields = -1;
    endcase
    if (fields != 2) report_error($sformatf("expected line %0d not understood: %s", line_number, line));
  endfunction

  task automatic read_case_file(string path, bit results);
    int    file;
    int    line_number;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_run();
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (!content_line(line)) continue;
      if (results) parse_expected(line, line_number);
      else parse_stimulus(line, line_number);
    end
    $fclose(file);
  endtask

  task automatic load_case(string name);
    steps.delete();
    setup_writes.delete();
    accesses.delete();
    core_resets.delete();
    expected_cycle.delete();
    expected_record.delete();
    expected_frame_cycle.delete();
    expected_frame_tag.delete();
    counters_given      = 1'b0;
    level_given         = 1'b0;
    transfer_mismatches = 0;
    driven_cycle        = -1;
    read_case_file({`CASE_ROOT, name, "/stimulus.txt"}, 1'b0);
    read_case_file({`CASE_ROOT, name, "/expected.txt"}, 1'b1);

    stream_cycles = 0;
    foreach (steps[i]) stream_cycles += steps[i].count;
    if (steps.size() == 0) report_error($sformatf("case %s has no stimulus", name));
    if (!counters_given || !level_given) report_error($sformatf("case %s gives no final counters or level", name));
    $display("case %s: %0d cycles, %0d register accesses, %0d core resets, %0d transfers expected",
             name, stream_cycles, accesses.size(), core_resets.size(), expected_cycle.size());
  endtask

  // Core resets of the case, applied at the drive point of each stream cycle
  task automatic apply_core_resets(int cycle);
    foreach (core_resets[i]) begin
      if (core_resets[i].cycle == cycle) begin
        rst_core_n = 1'b0;
        tracker_core_reset();
      end
      if (core_resets[i].cycle + core_resets[i].length == cycle) begin
        rst_core_n = 1'b1;
        tracker_core_release(core_edge + 1);
      end
    end
  endtask

  task automatic run_stream(bit measure);
    int cycle;
    int load_start_edge;
    cycle = 0;
    load_start_edge = 32'h7fff_ffff;
    next_core_cycle();
    origin = core_edge + 1;
    foreach (steps[i]) begin
      for (int n = 0; n < steps[i].count; n++) begin
        apply_core_resets(cycle);
        if (steps[i].beat) drive_beat(steps[i].chirp, steps[i].pixel, steps[i].group, steps[i].data, steps[i].ready);
        else drive_idle(steps[i].ready);

        // Full load lasts from a filled pipeline behind the first frame to the last frame's end
        if (measure && frame_ends.size() == 1 && load_start_edge == 32'h7fff_ffff) load_start_edge = frame_ends[0] + 26;
        if (measure && origin + cycle == load_start_edge) load_start_ns = $realtime;
        if (measure && frame_ends.size() > 0 && origin + cycle == frame_ends[frame_ends.size() - 1] + 1)
          load_end_ns = $realtime;
        if (measure && origin + cycle == idle_start_edge) idle_start_ns = $realtime;

        driven_cycle = cycle;
        cycle++;
        next_core_cycle();
      end
    end
    if (measure) idle_end_ns = $realtime;

    for (int n = 0; n < 100; n++) begin
      apply_core_resets(cycle);
      drive_idle(1'b1);
      driven_cycle = cycle;
      cycle++;
      next_core_cycle();
    end
    stream_done = 1'b1;
  endtask

  task automatic run_accesses();
    logic [31:0] value;
    bit          done;
    int          start_cycle;
    foreach (accesses[i]) begin
      start_cycle = accesses[i].cycle;
      wait (driven_cycle >= start_cycle);
      cfg_access(accesses[i].write, accesses[i].address, accesses[i].data, 1'b1, value, done);
      if (!accesses[i].write && done && value !== accesses[i].data)
        report_error($sformatf("read of register %0d at cycle %0d gave 0x%08h, expected 0x%08h",
                               accesses[i].address, accesses[i].cycle, value, accesses[i].data));
    end
  endtask

  // Power windows: the idle window starts once the last frame's readout has drained
  task automatic watch_idle_window();
    while (!stream_done) begin
      if (frame_ends.size() > 0) idle_start_edge = frame_ends[frame_ends.size() - 1] + READOUT_CYCLES + FIFO_CAPACITY;
      next_core_cycle();
    end
  endtask

  task automatic run_case(string name, bit measure, bit disturb_register_port);
    logic [31:0] value;

    load_case(name);
    extend_watchdog(200000.0 + 3.0 * core_period_ns * stream_cycles);
    foreach (setup_writes[i]) write_register(setup_writes[i].address, setup_writes[i].data);

    expect_mode    = EXPECT_CASE;
    expected_index = 0;
    check_latency  = measure;
    stream_done    = 1'b0;
    fork
      run_stream(measure);
      run_accesses();
      if (measure) watch_idle_window();
      if (disturb_register_port) disturb_during_traffic();
    join

    if (counters_given) begin
      check_register(PEAK_DROPS, expected_counters[0], $sformatf("final PEAK_DROPS of case %s", name));
      check_register(FIFO_DROPS, expected_counters[1], $sformatf("final FIFO_DROPS of case %s", name));
      check_register(FRAME_DROPS, expected_counters[2], $sformatf("final FRAME_DROPS of case %s", name));
    end
    if (level_given) begin
      read_register(STATUS, value);
      if (value[5:0] != expected_level)
        report_error($sformatf("final FIFO level of case %s is %0d, expected %0d", name, value[5:0], expected_level));
    end
    idle_cycles(4, 1'b1);
    if (expected_index < expected_cycle.size())
      report_error($sformatf("case %s: %0d of %0d expected transfers seen, first missing at cycle %0d: %s", name,
                             expected_index, expected_cycle.size(), expected_cycle[expected_index],
                             describe(expected_record[expected_index])));
    if (transfer_mismatches > 0) report_error($sformatf("case %s: %0d transfers differ", name, transfer_mismatches));
    expect_mode   = EXPECT_NONE;
    check_latency = 1'b0;
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================

  task automatic report_workload();
    int earliest[int];
    int frame_cycles;
    int bin;
    int tag;

    // The model's frame list must agree with the port's own count
    if (expected_frame_cycle.size() != frame_ends.size())
      report_error($sformatf("the case lists %0d completed frames, the stimulus gives %0d",
                             expected_frame_cycle.size(), frame_ends.size()));
    foreach (frame_ends[i]) begin
      if (i < expected_frame_cycle.size() &&
          (expected_frame_cycle[i] != frame_ends[i] - origin || expected_frame_tag[i] != frame_tags[i]))
        report_error($sformatf("frame %0d: the case gives edge %0d tag %0d, the stimulus edge %0d tag %0d", i,
                               expected_frame_cycle[i], expected_frame_tag[i], frame_ends[i] - origin, frame_tags[i]));
    end

    // S of a frame is its least leave cycle minus range bin
    foreach (transfer_record[i]) begin
      bin = int'(transfer_record[i][8:0]);
      tag = int'(transfer_record[i][47:37]);
      if (!earliest.exists(tag) || transfer_edge[i] - bin < earliest[tag]) earliest[tag] = transfer_edge[i] - bin;
    end
    frame_cycles = 0;
    foreach (frame_tags[i]) begin
      if (!earliest.exists(frame_tags[i])) begin
        report_error($sformatf("frame %0d (tag %0d) gave no record", i, frame_tags[i]));
      end else if (i > 0 && earliest.exists(frame_tags[i - 1])) begin
        if (earliest[frame_tags[i]] - earliest[frame_tags[i - 1]] > frame_cycles)
          frame_cycles = earliest[frame_tags[i]] - earliest[frame_tags[i - 1]];
      end
    end
    if (frame_tags.size() < 8) report_error($sformatf("only %0d frames completed, 8 needed", frame_tags.size()));
    if (idle_end_ns - idle_start_ns < 1000.0 * core_period_ns)
      report_error("the idle window is shorter than 1000 cycles");

    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE latency_cycles %0d", largest_latency);
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
  endtask

  // ==========================================================================
  // Directed frames
  // ==========================================================================

  // Only pixels 0 and 4 carry samples, real ones. Beams 0, 2, 4 and 6 then see
  // exactly the sum of the two samples and beams 1, 3, 5 and 7 their
  // difference, so every magnitude, peak and fraction follows directly.
  int pixel0_sample[FRAME_BEATS];
  int pixel4_sample[FRAME_BEATS];

  function automatic void clear_samples();
    for (int bin = 0; bin < FRAME_BEATS; bin++) begin
      pixel0_sample[bin] = 0;
      pixel4_sample[bin] = 0;
    end
  endfunction

  function automatic logic [255:0] sample_beat(int pixel, int group);
    logic [255:0] data;
    int           sample;
    data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      sample = pixel == 0 ? pixel0_sample[8 * group + lane] : pixel == 4 ? pixel4_sample[8 * group + lane] : 0;
      data[32 * lane +: 16] = sample[15:0];
    end
    return data;
  endfunction

  // A record is loaded 22 cycles after the bank read of its bin while the
  // FIFO is empty and det_ready is high
  function automatic void expect_record(logic [47:0] record, bit ready);
    directed_record.push_back(record);
    directed_latency.push_back(ready ? 22 : -1);
  endfunction

  function automatic logic [47:0] peak_record(int bin, int beam, int magnitude, int tag);
    logic [47:0] record;
    record        = '0;
    record[8:0]   = bin[8:0];
    record[17:9]  = 9'(64 * beam);
    record[36:18] = magnitude[18:0];
    record[47:37] = tag[10:0];
    return record;
  endfunction

  // Sends the samples as one frame back to back and returns with T, the edge
  // of its last beat
  task automatic send_samples(bit ready, output int frame_end);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      drive_beat(beat == 0, 3'(beat / 64), 6'(beat % 64), sample_beat(beat / 64, beat % 64), ready);
      frame_end = core_edge + 1;
      next_core_cycle();
    end
    drive_idle(ready);
  endtask

  // Both pixels carry the amplitude in each target bin, which gives four
  // equal peaks at fraction zero on the even beams. Beam 0 takes the one
  // interpolator and the other three peaks are dropped. Bins at least six
  // apart keep each target out of the others' reference cells. The records
  // of the first keep_records targets are listed as expected.
  task automatic send_frame(int targets[$], int amplitude, bit ready, int keep_records, output int frame_end);
    int tag;
    clear_samples();
    foreach (targets[i]) begin
      pixel0_sample[targets[i]] = amplitude;
      pixel4_sample[targets[i]] = amplitude;
    end
    tag = chirp_count;
    send_samples(ready, frame_end);
    foreach (targets[i]) begin
      if (i < keep_records) expect_record(peak_record(targets[i], 0, 2 * amplitude, tag), ready);
    end
  endtask

  // Chirp starts with ENABLE low are counted and nothing else
  task automatic count_chirps(int count);
    write_register(CONTROL, 32'h0);
    repeat (count) begin
      drive_beat(1'b1, 3'(random_below(8)), 6'(random_below(64)), '0, 1'b1);
      next_core_cycle();
    end
    drive_idle(1'b1);
    write_register(CONTROL, 32'h1);
  endtask

  function automatic void spaced_bins(int first, int count, output int target_bins[$]);
    target_bins.delete();
    for (int i = 0; i < count; i++) target_bins.push_back(first + 6 * i);
  endfunction

  task automatic wait_readout(int frame_end);
    while (core_edge < frame_end + READOUT_CYCLES) begin
      drive_idle(det_ready);
      next_core_cycle();
    end
  endtask

  task automatic check_all_records_seen(string context_text);
    if (directed_index != directed_record.size())
      report_error($sformatf("%s: %0d of %0d records seen", context_text, directed_index, directed_record.size()));
  endtask

  // ==========================================================================
  // Directed test: register port
  // ==========================================================================

  task automatic test_register_port();
    logic [31:0] patterns[4] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0000_0000};
    logic [31:0] known[4]    = '{32'h0, 32'h5a, 32'h1_2345, 32'h2a_bcde};
    logic [31:0] value;
    int          target_bins[$];
    int          frame_end;

    run_case("register_port", 1'b0, 1'b0);
    extend_watchdog(400000.0);
    next_core_cycle();
    pulse_core_reset(3);
    first_access_after_reset(CONTROL, 32'h0, "first access after a clk_core reset");

    // Reset values
    for (int address = 0; address < 16; address++)
      check_register(4'(address), reset_value(4'(address)), "reset value");

    // Write and read back
    foreach (patterns[p]) begin
      for (int address = 0; address < 4; address++) write_register(4'(address), patterns[p]);
      for (int address = 0; address < 4; address++)
        check_register(4'(address), patterns[p] & register_mask(4'(address)), "read back");
    end

    // Requests held high across the acknowledge
    held_request_chain('{'{0, 1'b1, CFAR_SCALE, 32'h77}, '{0, 1'b0, CFAR_SCALE, 32'h77},
                         '{0, 1'b1, NOISE_FLOOR, 32'h2_1234}, '{0, 1'b0, NOISE_FLOOR, 32'h2_1234},
                         '{0, 1'b0, CONTROL, 32'h0}});

    // STATUS and unused addresses ignore writes
    for (int address = 0; address < 4; address++) write_register(4'(address), known[address]);
    for (int address = 7; address < 16; address++)
      if (address != RANGE_START) write_register(4'(address), 32'hffff_ffff);
    for (int address = 0; address < 16; address++)
      check_register(4'(address), address < 4 ? known[address] : 32'h0, "after writes to STATUS and unused addresses");

    // Frame drops from chirp starts that carry the wrong sideband
    write_register(CFAR_SCALE, 32'h30);
    write_register(MAGNITUDE_THRESHOLD, 32'h0);
    write_register(NOISE_FLOOR, 32'h0);
    write_register(CONTROL, 32'h1);
    for (int i = 0; i < 3; i++) begin
      drive_beat(1'b1, 3'(i + 1), 6'(i), {8{next_random()}}, 1'b1);
      next_core_cycle();
      idle_cycles(2, 1'b1);
    end
    idle_cycles(8, 1'b1);
    check_register(FRAME_DROPS, 32'd3, "three chirp starts with a wrong sideband");
    write_register(FRAME_DROPS, 32'hffff);
    check_register(FRAME_DROPS, 32'd0, "FRAME_DROPS after a write");

    // A frame with targets, records checked in order, tagged 0x555
    count_chirps(32'h555 - chirp_count);
    expect_mode   = EXPECT_LIST;
    check_latency = 1'b1;
    spaced_bins(10, 8, target_bins);
    next_core_cycle();
    send_frame(target_bins, 12000, 1'b1, target_bins.size(), frame_end);
    read_register(STATUS, value);
    if (value[8] !== 1'b1) report_error($sformatf("STATUS 0x%08h during a readout shows the reader idle", value));
    wait_readout(frame_end);
    check_latency = 1'b0;
    check_all_records_seen("frame with eight targets");
    check_register(STATUS, 32'h0, "STATUS after the readout");
    check_register(PEAK_DROPS, 32'd24, "three of four peaks dropped in eight bins");
    check_register(FIFO_DROPS, 32'd0, "FIFO_DROPS with det_ready high");

    // FIFO full with det_ready low, in a frame tagged 0x2aa after the tag wraps
    count_chirps(TAG_MODULUS + 32'h2aa - chirp_count);
    spaced_bins(10, 40, target_bins);
    send_frame(target_bins, 12000, 1'b0, FIFO_CAPACITY, frame_end);
    wait_readout(frame_end);
    check_register(STATUS, FIFO_CAPACITY, "STATUS with the FIFO full");
    check_register(PEAK_DROPS, 32'd144, "peak drops of two frames");
    check_register(FIFO_DROPS, 32'd7, "records beyond the FIFO capacity");
    write_register(FIFO_DROPS, 32'h0);
    write_register(PEAK_DROPS, 32'hffff_ffff);
    write_register(STATUS, 32'hffff_ffff);
    check_register(FIFO_DROPS, 32'd0, "FIFO_DROPS after a write");
    check_register(PEAK_DROPS, 32'd0, "PEAK_DROPS after a write");
    check_register(STATUS, FIFO_CAPACITY, "STATUS after a write to it");
    idle_cycles(FIFO_CAPACITY + 8, 1'b1);
    check_all_records_seen("FIFO drained");
    check_register(STATUS, 32'h0, "STATUS after the FIFO drained");
    expect_mode = EXPECT_NONE;
    check_register(CONTROL, 32'h1, "CONTROL at the end");
  endtask

  // ==========================================================================
  // Directed test: clk_cfg reset
  // ==========================================================================

  // rst_cfg_n falls offset nanoseconds after the request is raised
  task automatic access_cut_by_cfg_reset(bit write, logic [3:0] address, logic [31:0] data, int offset,
                                         output logic [31:0] value, output bit done);
    fork
      cfg_access(write, address, data, 1'b1, value, done);
      begin
        wait (cfg_req);
        #(offset);
        pulse_cfg_reset();
      end
    join
  endtask

  // A clk_cfg reset at every offset across the handshake of a write and of a
  // read. The register must hold the old or the new value, and the new one
  // once the acknowledge was seen.
  task automatic cfg_reset_sweep(bit write);
    logic [3:0]  address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          done;
    bit          acknowledged;
    int          step;

    step = 0;
    for (int offset = 0; offset < 420; offset += 7) begin
      address   = step % 2 == 0 ? CFAR_SCALE : NOISE_FLOOR;
      old_value = next_random() & register_mask(address);
      new_value = ~old_value & register_mask(address);
      step++;
      write_register(address, old_value);
      access_cut_by_cfg_reset(write, address, new_value, offset, value, done);
      acknowledged = done;
      if (!write && done && value !== old_value)
        report_error($sformatf("read of register %0d before a clk_cfg reset at %0d ns gave 0x%08h, expected 0x%08h",
                               address, offset, value, old_value));
      cfg_access(1'b0, address, '0, 1'b0, value, done);
      if (!done) report_error($sformatf("no acknowledge for the first access after a clk_cfg reset at %0d ns", offset));
      else if (!write && value !== old_value)
        report_error($sformatf("clk_cfg reset at %0d ns in a read changed register %0d to 0x%08h from 0x%08h",
                               offset, address, value, old_value));
      else if (write && acknowledged && value !== new_value)
        report_error($sformatf("write acknowledged before a clk_cfg reset at %0d ns left register %0d at 0x%08h, expected 0x%08h",
                               offset, address, value, new_value));
      else if (write && value !== old_value && value !== new_value)
        report_error($sformatf("clk_cfg reset at %0d ns in a write left register %0d at 0x%08h, neither 0x%08h nor 0x%08h",
                               offset, address, value, old_value, new_value));
    end
  endtask

  int setup_value[4];

  // clk_cfg resets at random points of register accesses while frames flow.
  // Only reads and writes of unchanged values are made, so the records stay exact.
  task automatic disturb_during_traffic();
    logic [3:0]  address;
    logic [31:0] value;
    bit          done;
    bit          write;
    int          offset;
    int          disturbances;

    for (int address = 0; address < 4; address++) setup_value[address] = reset_value(4'(address));
    foreach (setup_writes[i]) begin
      if (setup_writes[i].address < 4)
        setup_value[setup_writes[i].address] = setup_writes[i].data & register_mask(setup_writes[i].address);
    end
    if (accesses.size() != 0) begin
      report_error("the cfg_reset case has its own register accesses, which the clk_cfg resets would cut");
      return;
    end

    disturbances = 0;
    while (!stream_done) begin
      #(1000.0 + random_below(2000));
      if (stream_done) break;
      address = 4'(random_below(4));
      write   = random_below(2) == 1;
      offset  = random_below(400);
      access_cut_by_cfg_reset(write, address, setup_value[address], offset, value, done);
      if (!write && done && value !== setup_value[address])
        report_error($sformatf("read of register %0d gave 0x%08h, expected 0x%08h", address, value, setup_value[address]));
      cfg_access(1'b0, address, '0, 1'b0, value, done);
      if (!done) report_error("no acknowledge for the first access after a clk_cfg reset during traffic");
      else if (value !== setup_value[address])
        report_error($sformatf("register %0d read 0x%08h after a clk_cfg reset during traffic, expected 0x%08h",
                               address, value, setup_value[address]));
      disturbances++;
    end
    $display("%0d clk_cfg resets during traffic", disturbances);
  endtask

  task automatic both_resets(bit core_first);
    logic [31:0] value;
    bit          done;
    write_register(CFAR_SCALE, 32'h11);
    write_register(CONTROL, 32'h1);
    fork
      cfg_access(1'b1, CFAR_SCALE, 32'h22, 1'b1, value, done);
      begin
        wait (cfg_req);
        #(60);
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        cfg_req    = 1'b0;
        tracker_core_reset();
        #(CFG_RESET_NS);
        if (core_first) begin
          next_core_cycle();
          rst_core_n = 1'b1;
          tracker_core_release(core_edge + 1);
          #(100);
        end
        @(posedge clk_cfg);
        #(DRIVE_NS);
        rst_cfg_n = 1'b1;
        if (!core_first) begin
          #(100);
          next_core_cycle();
          rst_core_n = 1'b1;
          tracker_core_release(core_edge + 1);
        end
      end
    join
    first_access_after_reset(CFAR_SCALE, 32'h30, "first access after both resets");
    check_register(CONTROL, 32'h0, "CONTROL after both resets");
  endtask

  // In test_mode rst_cfg_n clears the bridge's clk_core half at the next
  // clk_core edge. Falling at most 16 ns after C0, before the third clk_core
  // edge and so before step 3, it must abandon the write.
  task automatic cfg_reset_before_step3();
    logic [31:0] old_value;
    logic [31:0] value;
    bit          done;

    test_mode = 1'b1;
    for (int offset = 1; offset <= 16; offset += 3) begin
      old_value = next_random() & register_mask(NOISE_FLOOR);
      write_register(NOISE_FLOOR, old_value);
      repeat (6) @(posedge clk_cfg);
      fork
        cfg_access(1'b1, NOISE_FLOOR, ~old_value & register_mask(NOISE_FLOOR), 1'b1, value, done);
        begin
          wait (cfg_req);
          @(posedge clk_cfg);
          #(offset);
          pulse_cfg_reset();
        end
      join
      check_register(NOISE_FLOOR, old_value,
                     $sformatf("write cut by a clk_cfg reset %0d ns after C0 in test_mode", offset));
    end
    test_mode = 1'b0;
  endtask

  task automatic test_cfg_reset();
    extend_watchdog(400000.0);
    cfg_reset_sweep(1'b1);
    cfg_reset_sweep(1'b0);
    cfg_reset_before_step3();
    check_register(CONTROL, 32'h0, "CONTROL after the clk_cfg resets");
    both_resets(1'b1);
    both_resets(1'b0);
    run_case("cfg_reset", 1'b0, 1'b1);
  endtask

  // ==========================================================================
  // Directed test: clk_core reset
  // ==========================================================================

  // A clk_core reset at every offset across a write. The write is served
  // after the reset or lost with it, so only the reset or the new value may
  // remain, and the access must complete with one acknowledge.
  task automatic core_reset_sweep();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          done;
    int          acks_before;

    for (int offset = 0; offset < 420; offset += 11) begin
      old_value = 32'h41 + offset % 64;
      new_value = 32'hc2 - offset % 32;
      write_register(CFAR_SCALE, old_value);
      write_register(CONTROL, 32'h1);
      acks_before = acks;
      fork
        cfg_access(1'b1, CFAR_SCALE, new_value, 1'b1, value, done);
        begin
          wait (cfg_req);
          #(offset);
          pulse_core_reset(1 + offset % 5);
        end
      join
      if (!done) report_error($sformatf("write cut by a clk_core reset at %0d ns was never acknowledged", offset));
      if (acks != acks_before + 1)
        report_error($sformatf("%0d acknowledges for one write with a clk_core reset at %0d ns", acks - acks_before, offset));
      read_register(CFAR_SCALE, value);
      if (value !== 32'h30 && value !== new_value)
        report_error($sformatf("clk_core reset at %0d ns in a write left CFAR_SCALE at 0x%08h, neither 0x30 nor 0x%08h",
                               offset, value, new_value));
      check_register(CONTROL, 32'h0, $sformatf("CONTROL after a clk_core reset at %0d ns", offset));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit          done;
    int          target_bins[$];
    int          frame_end;

    run_case("core_reset", 1'b0, 1'b0);
    extend_watchdog(400000.0);
    core_reset_sweep();

    // Records waiting in the FIFO are lost with a reset, and det_valid stays low
    write_register(CFAR_SCALE, 32'h30);
    write_register(CONTROL, 32'h1);
    expect_mode = EXPECT_LIST;
    spaced_bins(20, 40, target_bins);
    next_core_cycle();
    send_frame(target_bins, 9000, 1'b0, FIFO_CAPACITY, frame_end);
    wait_readout(frame_end);
    check_register(STATUS, FIFO_CAPACITY, "FIFO full before a clk_core reset");
    check_register(PEAK_DROPS, 32'd120, "PEAK_DROPS before a clk_core reset");
    check_register(FIFO_DROPS, 32'd7, "FIFO_DROPS before a clk_core reset");
    directed_index = directed_record.size();
    expect_mode = EXPECT_NONE;
    next_core_cycle();
    pulse_core_reset(4);
    first_access_after_reset(STATUS, 32'h0, "first access after a clk_core reset");
    idle_cycles(60, 1'b1);
    check_register(PEAK_DROPS, 32'h0, "PEAK_DROPS after a clk_core reset");
    check_register(FIFO_DROPS, 32'h0, "FIFO_DROPS after a clk_core reset");
    check_register(CONTROL, 32'h0, "CONTROL after a clk_core reset");

    // A write raised in the first clk_cfg cycle after a clk_core reset
    next_core_cycle();
    pulse_core_reset(2);
    cfg_access(1'b1, CONTROL, 32'h1, 1'b0, value, done);
    if (!done) report_error("no acknowledge for a write raised in the first cycle after a clk_core reset");
    check_register(CONTROL, 32'h1, "write raised in the first cycle after a clk_core reset");

    // Chirp starts at the first two edges after the release are still in reset,
    // the one at the third edge is counted, so the next frame carries tag 1
    next_core_cycle();
    rst_core_n = 1'b0;
    tracker_core_reset();
    repeat (3) next_core_cycle();
    rst_core_n = 1'b1;
    tracker_core_release(core_edge + 1);
    for (int i = 0; i < 3; i++) begin
      drive_beat(1'b1, 3'd0, 6'd0, '0, 1'b1);
      next_core_cycle();
    end
    idle_cycles(4, 1'b1);
    write_register(CONTROL, 32'h1);
    expect_mode   = EXPECT_LIST;
    check_latency = 1'b1;
    spaced_bins(100, 4, target_bins);
    next_core_cycle();
    send_frame(target_bins, 5000, 1'b1, target_bins.size(), frame_end);
    wait_readout(frame_end);
    check_all_records_seen("frame after chirp starts at the release of a clk_core reset");

    // With test_mode high the reset acts directly, so the chirp start at the
    // first edge after the release is counted and the next frame carries tag 1
    next_core_cycle();
    test_mode  = 1'b1;
    rst_core_n = 1'b0;
    tracker_core_reset();
    repeat (3) next_core_cycle();
    rst_core_n = 1'b1;
    ignore_until = core_edge;
    drive_beat(1'b1, 3'd0, 6'd0, '0, 1'b1);
    next_core_cycle();
    idle_cycles(4, 1'b1);
    test_mode = 1'b0;
    write_register(CONTROL, 32'h1);
    send_frame(target_bins, 7000, 1'b1, target_bins.size(), frame_end);
    wait_readout(frame_end);
    check_all_records_seen("frame after a clk_core reset in test_mode");
    check_latency = 1'b0;
    expect_mode   = EXPECT_NONE;
  endtask

  // ==========================================================================
  // Directed test: detection margins
  // ==========================================================================

  function automatic bit detects(longint magnitude, longint reference_sum, longint scale, longint noise_floor,
                                 longint threshold);
    longint floor_sum;
    floor_sum = reference_sum > noise_floor ? reference_sum : noise_floor;
    return 128 * magnitude > scale * floor_sum && magnitude >= threshold;
  endfunction

  // Each probe bin has one sample in all eight reference bins, empty guard
  // bins, and samples u and -v at pixels 0 and 4. Its odd beams reach u + v,
  // the four peaks of which beam 1 gets the record, and its even beams
  // |u - v|, which is 0 or 1. The probe
  // magnitudes alternate between one below and exactly the least value that
  // the frame's settings detect.
  task automatic margin_frame(int scale, int noise_floor, int threshold);
    int     tag;
    int     frame_end;
    int     drops;
    int     reference;
    int     magnitude;
    int     probe_index;
    longint least;
    longint reference_limit;

    write_register(CFAR_SCALE, scale);
    write_register(NOISE_FLOOR, noise_floor);
    write_register(MAGNITUDE_THRESHOLD, threshold);
    clear_samples();
    tag = chirp_count;
    drops = 0;
    probe_index = 0;
    reference_limit = scale == 0 ? 32767 : 60000 * 16 / scale;
    if (reference_limit > 32767) reference_limit = 32767;

    for (int probe = 10; probe <= 500; probe += 11) begin
      reference = 1 + random_below(int'(reference_limit));
      least = longint'(scale) * (8 * reference > noise_floor ? 8 * reference : noise_floor) / 128 + 1;
      if (least < threshold) least = threshold;
      if (least > 60000) continue;
      magnitude = int'(least) - probe_index % 2;
      if (magnitude < 2) magnitude = 2;
      probe_index++;

      for (int offset = 2; offset <= 5; offset++) begin
        pixel0_sample[probe - offset] = reference;
        pixel0_sample[probe + offset] = reference;
      end
      pixel0_sample[probe] = magnitude - magnitude / 2;
      pixel4_sample[probe] = -(magnitude / 2);
      if (detects(magnitude, 8 * reference, scale, noise_floor, threshold)) begin
        expect_record(peak_record(probe, 1, magnitude, tag), 1'b1);
        drops += 3;
      end
    end

    send_samples(1'b1, frame_end);
    wait_readout(frame_end);
    check_register(PEAK_DROPS, drops, $sformatf("peak drops of a margin frame with scale 0x%02h", scale));
    write_register(PEAK_DROPS, 32'h0);
  endtask

  task automatic test_detection_margins();
    extend_watchdog(400000.0);
    next_core_cycle();
    pulse_core_reset(3);
    first_access_after_reset(CFAR_SCALE, 32'h30, "first access after a clk_core reset");
    write_register(CONTROL, 32'h1);
    expect_mode = EXPECT_LIST;
    margin_frame(16, 0, 0);
    margin_frame(24, random_below(200000), 0);
    margin_frame(255, 0, 1 + random_below(40000));
    margin_frame(1 + random_below(255), random_below(1 << 22), random_below(1 << 19));
    margin_frame(0, random_below(1 << 22), 1 + random_below(60000));
    check_all_records_seen("margin frames");
    $display("%0d records from the margin frames", directed_index);
    check_register(FIFO_DROPS, 32'h0, "FIFO_DROPS after the margin frames");
    expect_mode = EXPECT_NONE;
  endtask

  // ==========================================================================
  // Directed test: drop counter saturation
  // ==========================================================================

  // A scale of 0.5 detects every bin of a flat frame, whose reference sum is
  // at most eight times the cell. Each frame then drops three of four peaks in
  // each of 502 bins, and with det_ready low every record beyond the 33 that
  // the FIFO holds. PEAK_DROPS saturates in frame 44 and FIFO_DROPS in frame
  // 131, and both are read exactly on either side.
  function automatic logic [31:0] saturated(int count);
    return count > 32'hffff ? 32'hffff : count;
  endfunction

  task automatic saturate_drop_counters();
    int every_bin[$];
    int frame_end;

    extend_watchdog(2000000.0);
    next_core_cycle();
    pulse_core_reset(3);
    first_access_after_reset(PEAK_DROPS, 32'h0, "first access after a clk_core reset");
    write_register(CFAR_SCALE, 32'h08);
    write_register(CONTROL, 32'h1);
    for (int bin = 5; bin <= 506; bin++) every_bin.push_back(bin);

    expect_mode = EXPECT_LIST;
    for (int frame = 1; frame <= 131; frame++) begin
      send_frame(every_bin, 3000, 1'b0, frame == 1 ? FIFO_CAPACITY : 0, frame_end);
      if (frame inside {1, 43, 44, 130, 131}) begin
        wait_readout(frame_end);
        check_register(PEAK_DROPS, saturated(1506 * frame), $sformatf("PEAK_DROPS after %0d flat frames", frame));
        check_register(FIFO_DROPS, saturated(502 * frame - FIFO_CAPACITY),
                       $sformatf("FIFO_DROPS after %0d flat frames", frame));
      end
    end
    check_register(STATUS, FIFO_CAPACITY, "STATUS with the FIFO full");
    write_register(PEAK_DROPS, 32'h0);
    write_register(FIFO_DROPS, 32'h1);
    check_register(PEAK_DROPS, 32'h0, "saturated PEAK_DROPS after a write");
    check_register(FIFO_DROPS, 32'h0, "saturated FIFO_DROPS after a write");
    idle_cycles(FIFO_CAPACITY + 8, 1'b1);
    check_all_records_seen("FIFO drained after saturation");
    expect_mode = EXPECT_NONE;
  endtask

  // ==========================================================================
  // Directed test: counter clear against counter events
  // ==========================================================================

  // Records reach the FIFO at edge T+24+b, one edge before they could load
  // the output register
  localparam int FIFO_ARRIVAL = 24;
  localparam int CLEAR_FRAMES = 6;

  // An access is performed at edge A+1, the 4th or 5th clk_core edge after
  // C0. Edges are counted here from the first one after C0.
  localparam int PERFORMED_AFTER_FIRST = 3;

  // The request is raised gap clk_cfg edges after the previous access ended,
  // when the bridge is idle again, so C0 is the next clk_cfg edge. Returns
  // the first clk_core edge after C0 and how long after C0 it comes.
  task automatic timed_access(bit write, logic [3:0] address, logic [31:0] data, int gap,
                              output logic [31:0] read_data, output int first_edge, output real lead_ns);
    bit  done;
    real c0_ns;
    repeat (gap) @(posedge clk_cfg);
    #(DRIVE_NS);
    fork
      cfg_access(write, address, data, 1'b0, read_data, done);
      begin
        @(posedge clk_cfg);
        c0_ns = $realtime;
        @(posedge clk_core);
        if ($realtime == c0_ns) @(posedge clk_core);
        lead_ns = $realtime - c0_ns;
        #(DRIVE_NS);
        first_edge = core_edge;
      end
    join
    if (!done) report_error($sformatf("no acknowledge for a timed access to register %0d", address));
  endtask

  // Events of per_edge at every edge from first to last. A read performed at
  // edge read_at returns those before it, and a clear performed at edge
  // cleared_at loses the event of its own edge.
  function automatic int events_counted(int first, int last, int per_edge, int cleared_at, int read_at);
    int low;
    int high;
    low  = cleared_at + 1 > first ? cleared_at + 1 : first;
    high = read_at - 1 < last ? read_at - 1 : last;
    return high < low ? 0 : per_edge * (high - low + 1);
  endfunction

  // Flat frames with the FIFO full give three peak drops and one FIFO drop at
  // every edge of a run of 502, so every clear lands on an edge with events
  // of both counters and the count after it shows where it cut the run.
  // FIFO drops come at edge T+24+b, so a FIFO clear must leave exactly the
  // drops after the 4th or the 5th edge after its C0. The edge of the peak
  // drops is not given, so the first read of each frame finds it.
  // A zero-delay simulation has no metastability, so every access is
  // performed at the same edge after C0, and a read after a clear must count
  // exactly the events after the clear's own edge.
  task automatic test_counter_clear();
    int          every_bin[$];
    int          frame_end;
    int          first_event[2];
    int          last_event[2];
    int          per_edge[2];
    int          cleared_at[2];
    int          first_edge;
    int          performed;
    int          expected;
    int          expected_late;
    int          latency;
    int          counter;
    int          clears;
    bit          write;
    real         lead_ns;
    real         least_lead_ns;
    real         most_lead_ns;
    logic [3:0]  address[2];
    logic [31:0] value;

    extend_watchdog(600000.0);
    next_core_cycle();
    pulse_core_reset(3);
    first_access_after_reset(PEAK_DROPS, 32'h0, "first access after a clk_core reset");
    write_register(CFAR_SCALE, 32'h08);
    write_register(CONTROL, 32'h1);
    for (int bin = 5; bin <= 506; bin++) every_bin.push_back(bin);
    address  = '{PEAK_DROPS, FIFO_DROPS};
    per_edge = '{3, 1};

    // Fill the FIFO and keep det_ready low
    expect_mode = EXPECT_LIST;
    send_frame(every_bin, 3000, 1'b0, FIFO_CAPACITY, frame_end);
    wait_readout(frame_end);
    check_register(PEAK_DROPS, 32'd1506, "PEAK_DROPS after the first flat frame");
    check_register(FIFO_DROPS, 32'd469, "FIFO_DROPS after the first flat frame");
    write_register(PEAK_DROPS, 32'h0);
    write_register(FIFO_DROPS, 32'h0);

    clears        = 0;
    least_lead_ns = 1.0e9;
    most_lead_ns  = 0.0;
    for (int frame = 0; frame < CLEAR_FRAMES; frame++) begin
      send_frame(every_bin, 3000, 1'b0, 0, frame_end);
      first_event[1] = frame_end + FIFO_ARRIVAL + 5;
      last_event[1]  = frame_end + FIFO_ARRIVAL + 506;
      cleared_at     = '{-1, -1};

      fork
        wait_readout(frame_end);
        begin
          while (core_edge < frame_end + 20) @(posedge clk_core);

          // Peak read, two clears, two reads and one more clear, the order alternating by frame
          for (int step = 0; step < 6; step++) begin
            counter = step == 0 ? 0 : step == 5 ? frame % 2 : (step + frame) % 2;
            write   = step inside {1, 2, 5};
            timed_access(write, address[counter], next_random(), 3 + (step + frame) % 5, value, first_edge, lead_ns);
            performed = first_edge + PERFORMED_AFTER_FIRST;

            if (step == 0) begin
              first_event[0] = performed - value / 3;
              last_event[0]  = first_event[0] + 501;
              latency        = first_event[0] - 5 - frame_end;
              if (value == 0 || value % 3 != 0 || latency < 4 || latency > FIFO_ARRIVAL - 1)
                report_error($sformatf("frame %0d: PEAK_DROPS read %0d puts the peak drops of bin b at edge T+%0d+b",
                                       frame, value, latency));
            end else if (write) begin
              if (performed <= first_event[counter] || performed + 1 >= last_event[counter])
                report_error($sformatf("frame %0d: clear of register %0d at edge T+%0d is outside the events", frame,
                                       address[counter], performed - frame_end));
              cleared_at[counter] = performed;
              clears++;
              if (lead_ns < least_lead_ns) least_lead_ns = lead_ns;
              if (lead_ns > most_lead_ns) most_lead_ns = lead_ns;
            end else begin
              expected = events_counted(first_event[counter], last_event[counter], per_edge[counter],
                                        cleared_at[counter], performed);
              if (value !== expected)
                report_error($sformatf("frame %0d: register %0d read %0d, %0d edges after a clear, expected %0d",
                                       frame, address[counter], value, performed - cleared_at[counter], expected));
            end
          end
        end
      join

      // After the readout
      expected = events_counted(first_event[0], last_event[0], 3, cleared_at[0], 32'h7fff_ffff);
      check_register(PEAK_DROPS, expected, $sformatf("frame %0d: PEAK_DROPS after the readout", frame));
      expected      = events_counted(first_event[1], last_event[1], 1, cleared_at[1], 32'h7fff_ffff);
      expected_late = events_counted(first_event[1], last_event[1], 1, cleared_at[1] + 1, 32'h7fff_ffff);
      read_register(FIFO_DROPS, value);
      if (value !== expected && value !== expected_late)
        report_error($sformatf("frame %0d: FIFO_DROPS read %0d after a clear performed at edge T+%0d or T+%0d, expected %0d or %0d",
                               frame, value, cleared_at[1] - frame_end, cleared_at[1] + 1 - frame_end, expected,
                               expected_late));
      write_register(PEAK_DROPS, 32'h0);
      write_register(FIFO_DROPS, 32'h0);
    end
    $display("%0d clears on edges with events, C0 %0.3f to %0.3f ns before the next clk_core edge", clears,
             least_lead_ns, most_lead_ns);

    check_register(STATUS, FIFO_CAPACITY, "STATUS with the FIFO full");
    idle_cycles(FIFO_CAPACITY + 8, 1'b1);
    check_all_records_seen("FIFO drained after the clears");
    expect_mode = EXPECT_NONE;
  endtask

  // ==========================================================================
  // Directed test: writes to addresses without a writable register
  // ==========================================================================

  // Three chirp starts with a wrong sideband and a frame of 40 targets with
  // det_ready low raise every drop counter. After the first frame the FIFO
  // is full, so all 40 records are dropped.
  task automatic raise_drop_counters(bit first, inout logic [31:0] expected[16]);
    int target_bins[$];
    int frame_end;

    for (int i = 0; i < 3; i++) begin
      drive_beat(1'b1, 3'(i + 1), 6'(i), {8{next_random()}}, 1'b0);
      next_core_cycle();
      idle_cycles(2, 1'b0);
    end
    spaced_bins(10, 40, target_bins);
    send_frame(target_bins, 12000, 1'b0, first ? FIFO_CAPACITY : 0, frame_end);
    wait_readout(frame_end);
    expected[PEAK_DROPS]  += 120;
    expected[FIFO_DROPS]  += first ? 40 - FIFO_CAPACITY : 40;
    expected[FRAME_DROPS] += 3;
    expected[STATUS]       = FIFO_CAPACITY;
  endtask

  task automatic check_all_registers(logic [31:0] expected[16], string context_text);
    for (int address = 0; address < 16; address++) check_register(4'(address), expected[address], context_text);
  endtask

  task automatic test_register_writes();
    logic [31:0] expected[16];
    logic [31:0] patterns[3];
    logic [31:0] data;

    extend_watchdog(600000.0);
    next_core_cycle();
    pulse_core_reset(3);
    first_access_after_reset(CONTROL, 32'h0, "first access after a clk_core reset");

    // Settings that differ from every pattern written below
    foreach (expected[address]) expected[address] = 32'h0;
    expected[CONTROL]             = 32'h1;
    expected[CFAR_SCALE]          = 32'h5a;
    expected[MAGNITUDE_THRESHOLD] = 32'h4321;
    expected[NOISE_FLOOR]         = 32'h123;
    for (int address = 0; address < 4; address++) write_register(4'(address), expected[address]);
    expect_mode = EXPECT_LIST;
    raise_drop_counters(1'b1, expected);
    check_all_registers(expected, "before the writes");

    // STATUS and unused addresses
    for (int address = 7; address < 16; address++) begin
      if (address == RANGE_START) continue;
      patterns = '{32'hffff_ffff, 32'h0000_0000, next_random()};
      foreach (patterns[p]) write_register(4'(address), patterns[p]);
      check_all_registers(expected, $sformatf("after writes to address %0d", address));
    end

    // Each counter write clears its own counter and nothing else
    for (int address = 4; address < 7; address++) begin
      raise_drop_counters(1'b0, expected);
      check_all_registers(expected, $sformatf("before a write to counter %0d", address));
      data = address == PEAK_DROPS ? 32'h0 : address == FIFO_DROPS ? 32'hffff_ffff : expected[address];
      write_register(4'(address), data);
      expected[address] = 32'h0;
      check_all_registers(expected, $sformatf("after a write of 0x%08h to counter %0d", data, address));
    end

    idle_cycles(FIFO_CAPACITY + 8, 1'b1);
    check_all_records_seen("FIFO drained after the register writes");
    check_register(STATUS, 32'h0, "STATUS after the FIFO drained");
    expect_mode = EXPECT_NONE;
  endtask

  // ==========================================================================
  // Directed test: drop counters held at saturation
  // ==========================================================================

  // Pixels that carry 3, 1, -1, 1, 3, 1, -1, 1 times an amplitude give beams
  // 0, 2 and 6 of eight times it and exact zeros elsewhere, so the bin has
  // three peaks and drops two
  function automatic int triple_weight(int pixel);
    return pixel % 4 == 0 ? 3 : pixel % 4 == 2 ? -1 : 1;
  endfunction

  // Flat over bins 5 to last_bin and empty beyond, with a three-peak bin
  // unless triple_bin is 0. The FIFO is full, so every record is dropped.
  task automatic send_partial_frame(int last_bin, int triple_bin, output int frame_end);
    logic [255:0] data;
    int           sample;

    clear_samples();
    for (int bin = 5; bin <= last_bin; bin++) begin
      pixel0_sample[bin] = 3000;
      pixel4_sample[bin] = 3000;
    end
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      data = sample_beat(beat / 64, beat % 64);
      if (triple_bin > 0 && triple_bin / 8 == beat % 64) begin
        sample = 1000 * triple_weight(beat / 64);
        data[32 * (triple_bin % 8) +: 16] = sample[15:0];
      end
      drive_beat(beat == 0, 3'(beat / 64), 6'(beat % 64), data, 1'b0);
      frame_end = core_edge + 1;
      next_core_cycle();
    end
    drive_idle(1'b0);
  endtask

  task automatic check_drop_counters(logic [31:0] peak_drops, logic [31:0] fifo_drops, string context_text);
    check_register(PEAK_DROPS, peak_drops, context_text);
    check_register(FIFO_DROPS, fifo_drops, context_text);
  endtask

  // Flat frames drop 1506 peaks, three at each edge, and with the FIFO full
  // 502 records, one at each edge. Partial frames stop PEAK_DROPS at 65534,
  // so that three drops at one edge cross the limit, and FIFO_DROPS at 65534.
  task automatic test_counter_saturation();
    int every_bin[$];
    int frame_end;

    extend_watchdog(2500000.0);
    next_core_cycle();
    pulse_core_reset(3);
    first_access_after_reset(FIFO_DROPS, 32'h0, "first access after a clk_core reset");
    write_register(CFAR_SCALE, 32'h08);
    write_register(CONTROL, 32'h1);
    for (int bin = 5; bin <= 506; bin++) every_bin.push_back(bin);
    expect_mode = EXPECT_LIST;

    // 43 flat frames, the first filling the FIFO
    for (int frame = 1; frame <= 43; frame++)
      send_frame(every_bin, 3000, 1'b0, frame == 1 ? FIFO_CAPACITY : 0, frame_end);
    wait_readout(frame_end);
    check_drop_counters(32'd64758, 32'd21553, "after 43 flat frames");

    // 258 flat bins and one three-peak bin
    send_partial_frame(262, 400, frame_end);
    wait_readout(frame_end);
    check_drop_counters(32'd65534, 32'd21812, "PEAK_DROPS one below saturation");

    // Three drops at 65534
    send_frame(every_bin, 3000, 1'b0, 0, frame_end);
    wait_readout(frame_end);
    check_drop_counters(32'hffff, 32'd22314, "PEAK_DROPS saturated");

    for (int frame = 1; frame <= 86; frame++) send_frame(every_bin, 3000, 1'b0, 0, frame_end);
    wait_readout(frame_end);
    check_drop_counters(32'hffff, 32'd65486, "PEAK_DROPS held over 86 frames");

    // 48 records
    send_partial_frame(52, 0, frame_end);
    wait_readout(frame_end);
    check_drop_counters(32'hffff, 32'd65534, "FIFO_DROPS one below saturation");

    send_frame(every_bin, 3000, 1'b0, 0, frame_end);
    wait_readout(frame_end);
    check_drop_counters(32'hffff, 32'hffff, "FIFO_DROPS saturated");

    // Read again while the next frame's drops are counted
    send_frame(every_bin, 3000, 1'b0, 0, frame_end);
    fork
      wait_readout(frame_end);
      begin
        while (core_edge < frame_end + 200) @(posedge clk_core);
        check_drop_counters(32'hffff, 32'hffff, "saturated counters during drops");
      end
    join
    check_drop_counters(32'hffff, 32'hffff, "saturated counters after another frame");

    // Counting resumes after a clear
    write_register(PEAK_DROPS, 32'h0);
    write_register(FIFO_DROPS, 32'hffff_ffff);
    check_drop_counters(32'h0, 32'h0, "saturated counters after a write");
    send_frame(every_bin, 3000, 1'b0, 0, frame_end);
    wait_readout(frame_end);
    check_drop_counters(32'd1506, 32'd502, "one flat frame after the clear");

    check_register(STATUS, FIFO_CAPACITY, "STATUS with the FIFO full");
    idle_cycles(FIFO_CAPACITY + 8, 1'b1);
    check_all_records_seen("FIFO drained after saturation");
    check_register(STATUS, 32'h0, "STATUS after the FIFO drained");
    expect_mode = EXPECT_NONE;
  endtask

  // ==========================================================================
  // Directed tests: range start
  // ==========================================================================

  localparam int RANGE_AMPLITUDE = 12000;
  localparam int RANGE_EDGE      = 11;

  // The pair first_bin - 1 and first_bin where they are tested, then a comb
  // of bins at least six away from every other target. A pair shares only
  // guard cells, so each of its bins is detected as if alone.
  function automatic void range_targets(int first_bin, output int target_bins[$]);
    bit clear;
    target_bins.delete();
    if (first_bin - 1 >= 5 && first_bin - 1 <= 506) target_bins.push_back(first_bin - 1);
    if (first_bin >= 5 && first_bin <= 506) target_bins.push_back(first_bin);
    for (int bin = 5; bin <= 506; bin += 9) begin
      clear = 1'b1;
      foreach (target_bins[i]) if (bin > target_bins[i] - 6 && bin < target_bins[i] + 6) clear = 1'b0;
      if (clear) target_bins.push_back(bin);
    end
    target_bins.sort();
    if (target_bins[target_bins.size() - 1] <= 500) target_bins.push_back(506);
  endfunction

  function automatic int bins_from(int target_bins[$], int first_bin);
    int count;
    count = 0;
    foreach (target_bins[i]) if (target_bins[i] >= first_bin) count++;
    return count;
  endfunction

  // Four equal peaks in every target bin, as send_frame gives
  function automatic void place_range_targets(int target_bins[$]);
    clear_samples();
    foreach (target_bins[i]) begin
      pixel0_sample[target_bins[i]] = RANGE_AMPLITUDE;
      pixel4_sample[target_bins[i]] = RANGE_AMPLITUDE;
    end
  endfunction

  // Bins from first_bin up give a record and three peak drops, the others nothing
  task automatic send_range_frame(int target_bins[$], int first_bin, bit ready, output int frame_end);
    int tag;
    place_range_targets(target_bins);
    tag = chirp_count;
    send_samples(ready, frame_end);
    foreach (target_bins[i])
      if (target_bins[i] >= first_bin) expect_record(peak_record(target_bins[i], 0, 2 * RANGE_AMPLITUDE, tag), ready);
  endtask

  function automatic void range_records(int target_bins[$], int first_bin, int tag, output logic [47:0] records[$]);
    records.delete();
    foreach (target_bins[i])
      if (target_bins[i] >= first_bin) records.push_back(peak_record(target_bins[i], 0, 2 * RANGE_AMPLITUDE, tag));
  endfunction

  // One frame judged with first_bin, its records and its peak drops checked
  task automatic range_frame(int first_bin, string context_text);
    int target_bins[$];
    int frame_end;
    range_targets(first_bin, target_bins);
    send_range_frame(target_bins, first_bin, 1'b1, frame_end);
    wait_readout(frame_end);
    check_all_records_seen(context_text);
    check_register(PEAK_DROPS, 3 * bins_from(target_bins, first_bin), context_text);
    write_register(PEAK_DROPS, 32'h0);
  endtask

  task automatic range_test_start();
    next_core_cycle();
    pulse_core_reset(3);
    first_access_after_reset(RANGE_START, 32'h0, "first access after a clk_core reset");
    write_register(CONTROL, 32'h1);
  endtask

  // The reference model's case, after a reset so that its tags and counters start at 0
  task automatic test_range_case();
    extend_watchdog(100000.0);
    range_test_start();
    run_case("range_start", 1'b0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Word 8 and its neighbours
  // --------------------------------------------------------------------------

  task automatic test_range_register();
    logic [31:0] patterns[6] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'hffff_fe00, 32'h0000_0155,
                                 32'h0000_00aa};
    logic [31:0] known[4]    = '{32'h1, 32'h3c, 32'h2_2222, 32'h11_1111};
    logic [31:0] expected[16];
    int          first_bins[$];
    int          target_bins[$];
    int          frame_end;
    int          frames_before;

    extend_watchdog(600000.0);
    range_test_start();

    // Read back, bits above 8 read 0
    foreach (patterns[p]) begin
      write_register(RANGE_START, patterns[p]);
      check_register(RANGE_START, patterns[p] & 32'h1ff, "RANGE_START read back");
    end

    // Words 9 to 15 read 0, ignore writes and leave word 8 alone
    for (int address = 0; address < 4; address++) write_register(4'(address), known[address]);
    foreach (expected[address]) expected[address] = address < 4 ? known[address] : 32'h0;
    foreach (patterns[p]) begin
      expected[RANGE_START] = ~patterns[p] & 32'h1ff;
      write_register(RANGE_START, ~patterns[p]);
      for (int address = 9; address < 16; address++) write_register(4'(address), patterns[p]);
      check_all_registers(expected, $sformatf("after writes of 0x%08h to words 9 to 15", patterns[p]));
    end

    // Records from the first tested bin to the last, and none from 507 up
    write_register(CFAR_SCALE, 32'h30);
    write_register(MAGNITUDE_THRESHOLD, 32'h0);
    write_register(NOISE_FLOOR, 32'h0);
    write_register(PEAK_DROPS, 32'h0);
    write_register(FIFO_DROPS, 32'h0);
    write_register(FRAME_DROPS, 32'h0);
    expect_mode   = EXPECT_LIST;
    check_latency = 1'b1;
    first_bins = '{0, 5, 6, 255, 506, 507, 511, 170, 341, 256};
    foreach (first_bins[i]) begin
      write_register(RANGE_START, first_bins[i]);
      range_frame(first_bins[i], $sformatf("frame with RANGE_START %0d", first_bins[i]));
    end
    write_register(RANGE_START, 32'h0);
    range_frame(0, "frame with RANGE_START 0 again");

    // Frames back to back with 0, 507 and 0. Bin 506 of each frame completes
    // at the edge that samples the next frame's value, and must keep its own.
    range_targets(0, target_bins);
    frames_before = frame_ends.size();
    fork
      begin
        send_range_frame(target_bins, 0, 1'b1, frame_end);
        send_range_frame(target_bins, 507, 1'b1, frame_end);
        send_range_frame(target_bins, 0, 1'b1, frame_end);
      end
      begin
        wait (frame_ends.size() > frames_before);
        while (core_edge < frame_ends[frames_before] + 100) @(posedge clk_core);
        write_register(RANGE_START, 32'd507);
        wait (frame_ends.size() > frames_before + 1);
        while (core_edge < frame_ends[frames_before + 1] + 100) @(posedge clk_core);
        write_register(RANGE_START, 32'h0);
      end
    join
    wait_readout(frame_end);
    check_all_records_seen("back-to-back frames with RANGE_START 0, 507 and 0");
    check_register(PEAK_DROPS, 6 * target_bins.size(), "back-to-back frames with RANGE_START 0, 507 and 0");
    write_register(PEAK_DROPS, 32'h0);
    check_latency = 1'b0;
    expect_mode   = EXPECT_NONE;
    check_register(FIFO_DROPS, 32'h0, "FIFO_DROPS after the range frames");
  endtask

  // --------------------------------------------------------------------------
  // Writes near the sampling edge
  // --------------------------------------------------------------------------

  real core_rise_ns        = 0.0;
  real core_rise_period_ns = 0.0;

  always @(posedge clk_core) begin
    core_rise_period_ns = $realtime - core_rise_ns;
    core_rise_ns        = $realtime;
  end

  // Edge A+1 of a write raised gap clk_cfg edges from now. The caller stands
  // DRIVE_NS after a clk_cfg edge with the bridge idle, so C0 is the clk_cfg
  // edge after the raise.
  function automatic int predicted_write_edge(int gap);
    real c0_ns;
    int  first_edge;
    c0_ns      = $realtime - DRIVE_NS + CFG_PERIOD_NS * (gap + 1);
    first_edge = core_edge + int'($floor((c0_ns - core_rise_ns) / core_rise_period_ns)) + 1;
    return first_edge + PERFORMED_AFTER_FIRST;
  endfunction

  // The frame starts so that its T falls offset edges before the write's
  // predicted edge A+1. Returns the offset that the write actually had.
  task automatic aimed_range_write(int offset, logic [31:0] new_value, int target_bins[$], output int frame_end,
                                   output int landed);
    int          gap;
    int          planned_end;
    int          first_edge;
    real         lead_ns;
    logic [31:0] unused;

    @(posedge clk_cfg);
    #(DRIVE_NS);
    gap = 2;
    while (predicted_write_edge(gap) - offset - FRAME_BEATS < core_edge + 4) gap++;
    planned_end = predicted_write_edge(gap) - offset;

    fork
      begin
        next_core_cycle();
        while (core_edge + 1 < planned_end - (FRAME_BEATS - 1)) begin
          drive_idle(1'b1);
          next_core_cycle();
        end
        place_range_targets(target_bins);
        send_samples(1'b1, frame_end);
      end
      timed_access(1'b1, RANGE_START, new_value, gap, unused, first_edge, lead_ns);
    join
    landed = first_edge + PERFORMED_AFTER_FIRST - frame_end;
    if (frame_end != planned_end)
      report_error($sformatf("aimed frame ended at edge %0d, planned %0d", frame_end, planned_end));
  endtask

  function automatic string edge_name(int offset);
    return offset < 0 ? $sformatf("T-%0d", -offset) : $sformatf("T+%0d", offset);
  endfunction

  function automatic bit same_records(logic [47:0] have[$], logic [47:0] want[$]);
    if (have.size() != want.size()) return 1'b0;
    foreach (have[i]) if (have[i] !== want[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Each write is aimed at an edge from T-300 to T+100. One performed at
  // T+8 or earlier must judge the frame, one at T+14 or later only the next,
  // and between them the frame takes one of the two values whole.
  task automatic test_range_race();
    int          offsets[$];
    int          values[3] = '{0, 250, 401};
    int          target_bins[$] = '{10, 100, 200, 300, 400, 500};
    int          seen[int];
    int          old_value;
    int          new_value;
    int          frame_end;
    int          landed;
    int          tag;
    logic [47:0] old_records[$];
    logic [47:0] new_records[$];
    bit          old_allowed;
    bit          new_allowed;
    string       landed_text;
    string       free_text;

    extend_watchdog(600000.0);
    range_test_start();
    offsets = '{-300, 100, 2};
    for (int offset = 4; offset <= 18; offset++) offsets.push_back(offset);
    offsets.push_back(40);

    old_value = 0;
    foreach (offsets[i]) begin
      new_value = values[(i + 1) % 3];
      tag = chirp_count;
      collected_record.delete();
      expect_mode = EXPECT_COLLECT;
      aimed_range_write(offsets[i], new_value, target_bins, frame_end, landed);
      wait_readout(frame_end);
      expect_mode = EXPECT_NONE;
      seen[landed] = 1;

      range_records(target_bins, old_value, tag, old_records);
      range_records(target_bins, new_value, tag, new_records);
      old_allowed = landed >= RANGE_EDGE - 2;
      new_allowed = landed <= RANGE_EDGE + 2;
      if (!(old_allowed && same_records(collected_record, old_records)) &&
          !(new_allowed && same_records(collected_record, new_records)))
        report_error($sformatf("RANGE_START write of %0d performed at %s: %0d records, expected the %0d of %s%0d",
                               new_value, edge_name(landed), collected_record.size(),
                               new_allowed ? new_records.size() : old_records.size(),
                               old_allowed && new_allowed ? "either value, not only " : "",
                               new_allowed ? new_value : old_value));
      if (old_allowed && new_allowed)
        free_text = {free_text, $sformatf(" %s %s", edge_name(landed),
                                          same_records(collected_record, new_records) ? "new" : "old")};
      old_value = new_value;
    end
    $display("RANGE_START writes near the sampling edge judged with the value:%s", free_text);

    landed_text = "";
    foreach (seen[offset]) landed_text = {landed_text, " ", edge_name(offset)};
    $display("RANGE_START writes performed at%s", landed_text);
    for (int offset = RANGE_EDGE - 3; offset <= RANGE_EDGE + 3; offset++)
      if (!seen.exists(offset)) report_error($sformatf("no RANGE_START write landed at %s", edge_name(offset)));
    write_register(RANGE_START, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic test_range_core_reset();
    int          target_bins[$];
    int          frame_end;
    int          records_before;
    int          acks_before;
    logic [31:0] value;
    bit          done;

    extend_watchdog(800000.0);
    range_test_start();
    write_register(RANGE_START, 32'd300);
    expect_mode   = EXPECT_LIST;
    check_latency = 1'b1;
    range_frame(300, "frame with RANGE_START 300");

    // Core reset while records from bin 300 up leave
    range_targets(300, target_bins);
    records_before = directed_record.size();
    send_range_frame(target_bins, 300, 1'b1, frame_end);
    while (core_edge < frame_end + 26 + 400) begin
      drive_idle(1'b1);
      next_core_cycle();
    end
    if (directed_index <= records_before) report_error("no record left before the clk_core reset");
    pulse_core_reset(4);
    first_access_after_reset(RANGE_START, 32'h0, "RANGE_START in the first access after a clk_core reset");
    directed_index = directed_record.size();
    idle_cycles(60, 1'b1);
    check_register(CONTROL, 32'h0, "CONTROL after a clk_core reset in traffic");
    write_register(CONTROL, 32'h1);
    range_frame(0, "frame after a clk_core reset");

    // A write raised in the first cycle after a core reset is served
    next_core_cycle();
    pulse_core_reset(2);
    cfg_access(1'b1, RANGE_START, 32'h1a5, 1'b0, value, done);
    if (!done) report_error("no acknowledge for a RANGE_START write raised in the first cycle after a clk_core reset");
    check_register(RANGE_START, 32'h1a5, "RANGE_START write raised in the first cycle after a clk_core reset");

    // A core reset across a write leaves 0 or the new value
    for (int offset = 0; offset < 420; offset += 41) begin
      write_register(RANGE_START, 32'h0aa);
      acks_before = acks;
      fork
        cfg_access(1'b1, RANGE_START, 32'h155, 1'b1, value, done);
        begin
          wait (cfg_req);
          #(offset);
          pulse_core_reset(1 + offset % 4);
        end
      join
      if (!done || acks != acks_before + 1)
        report_error($sformatf("RANGE_START write cut by a clk_core reset at %0d ns gave %0d acknowledges", offset,
                               acks - acks_before));
      read_register(RANGE_START, value);
      if (value !== 32'h0 && value !== 32'h155)
        report_error($sformatf("clk_core reset at %0d ns in a write left RANGE_START at 0x%08h, neither 0 nor 0x155",
                               offset, value));
    end

    // The frame follows the value read back
    write_register(CONTROL, 32'h1);
    range_frame(int'(value), "frame after a write cut by a clk_core reset");
    write_register(RANGE_START, 32'h0);
    check_latency = 1'b0;
    expect_mode   = EXPECT_NONE;
  endtask

  task automatic test_range_cfg_reset();
    int          target_bins[$];
    int          frame_end;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          done;
    bit          acknowledged;

    extend_watchdog(800000.0);
    range_test_start();
    write_register(RANGE_START, 32'd300);

    // Reset alone, then in traffic
    pulse_cfg_reset();
    first_access_after_reset(RANGE_START, 32'd300, "RANGE_START in the first access after a clk_cfg reset");
    expect_mode   = EXPECT_LIST;
    check_latency = 1'b1;
    range_targets(300, target_bins);
    send_range_frame(target_bins, 300, 1'b1, frame_end);
    fork
      wait_readout(frame_end);
      begin
        while (core_edge < frame_end + RANGE_EDGE + 100) @(posedge clk_core);
        pulse_cfg_reset();
        first_access_after_reset(RANGE_START, 32'd300, "RANGE_START after a clk_cfg reset in traffic");
      end
    join
    check_all_records_seen("frame with a clk_cfg reset in its readout");
    check_register(PEAK_DROPS, 3 * bins_from(target_bins, 300), "frame with a clk_cfg reset in its readout");
    write_register(PEAK_DROPS, 32'h0);

    // Writes cut by a clk_cfg reset leave the old or the new value, the new one once acknowledged
    for (int offset = 0; offset < 420; offset += 23) begin
      old_value = next_random() & 32'h1ff;
      new_value = ~old_value & 32'h1ff;
      write_register(RANGE_START, old_value);
      access_cut_by_cfg_reset(1'b1, RANGE_START, new_value, offset, value, done);
      acknowledged = done;
      cfg_access(1'b0, RANGE_START, '0, 1'b0, value, done);
      if (!done) report_error($sformatf("no acknowledge for the first access after a clk_cfg reset at %0d ns", offset));
      else if (acknowledged && value !== new_value)
        report_error($sformatf("RANGE_START write acknowledged before a clk_cfg reset at %0d ns left 0x%08h, not 0x%08h",
                               offset, value, new_value));
      else if (value !== old_value && value !== new_value)
        report_error($sformatf("clk_cfg reset at %0d ns in a write left RANGE_START at 0x%08h, not 0x%08h or 0x%08h",
                               offset, value, old_value, new_value));
    end

    // A write raised in the first cycle after a clk_cfg reset
    pulse_cfg_reset();
    cfg_access(1'b1, RANGE_START, 32'd6, 1'b0, value, done);
    if (!done) report_error("no acknowledge for a RANGE_START write raised in the first cycle after a clk_cfg reset");
    range_frame(6, "frame after a write raised in the first cycle after a clk_cfg reset");
    write_register(RANGE_START, 32'h0);
    check_latency = 1'b0;
    expect_mode   = EXPECT_NONE;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload": begin
        run_case("workload", 1'b1, 1'b0);
        report_workload();
      end
      "random": run_case($sformatf("random_seed%0d", seed), 1'b0, 1'b0);
      "settings", "frame_errors", "fifo_full", "chirp_tag": run_case(name, 1'b0, 1'b0);
      "peaks": begin
        run_case("peaks", 1'b0, 1'b0);
        test_detection_margins();
      end
      "saturation": begin
        run_case("saturation", 1'b0, 1'b0);
        saturate_drop_counters();
      end
      "register_port": test_register_port();
      "cfg_reset": test_cfg_reset();
      "core_reset": test_core_reset();
      "counter_clear": test_counter_clear();
      "register_writes": test_register_writes();
      "counter_saturation": test_counter_saturation();
      "range_start": test_range_case();
      "range_register": test_range_register();
      "range_race": test_range_race();
      "range_core_reset": test_range_core_reset();
      "range_cfg_reset": test_range_cfg_reset();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, core_period_ns);

    start_up();
    idle_cycles(4, 1'b1);

    // A comma-separated list runs its tests in turn
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    idle_cycles(8, 1'b1);
    if (acks > requests_raised) report_error($sformatf("%0d acknowledges for %0d requests", acks, requests_raised));
    finish_run();
  end

endmodule
