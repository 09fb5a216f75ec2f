`timescale 1ns/1ps
// ============================================================================
// scan_shift_tb.sv  Scan shift, reset values and one frame after reset
// ============================================================================

module scan_shift_tb;

  localparam int  CHAINS         = 9;
  localparam int  CHECKED_BITS   = 200;
  localparam real PERIOD_NS      = 40.0;
  localparam real CORE_PERIOD_NS = 8.333;
  localparam real CFG_PHASE_NS   = 13.7;
  localparam real DRIVE_NS       = 1.0;
  localparam real RESET_NS       = 400.0;
  localparam real SETTLE_NS      = 300.0;
  localparam int  DRAIN_CYCLES   = 40;

  // ==========================================================================
  // Design under test
  // ==========================================================================

`include "dut_ports.svh"

  initial begin
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
  end

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int          length [CHAINS];
  int          longest = 0;
  logic [31:0] pattern_state [CHAINS];
  logic        sent [CHAINS][$];
  string       case_folder;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $display("no length given for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      pattern_state[chain] = 32'h1357_9bdf ^ (chain * 32'h9e37_79b9);
    end
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("no case folder given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
  end

  function automatic logic next_bit(int chain);
    pattern_state[chain] ^= pattern_state[chain] << 13;
    pattern_state[chain] ^= pattern_state[chain] >> 17;
    pattern_state[chain] ^= pattern_state[chain] << 5;
    return pattern_state[chain][0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both domains shift on the same 25 MHz edge. Inputs change half a period
  // before the edge and outputs are sampled just ahead of it.
  int errors [CHAINS];
  int checked [CHAINS];

  task automatic shift_edge();
    #2.0;
    clk_core = 1'b1;
    clk_cfg  = 1'b1;
    #(PERIOD_NS / 2.0);
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
  endtask

  task automatic shift_chains();
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 2.0 - 2.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && checked[chain] < CHECKED_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - length[chain]]);
          end
        end
      end
      shift_edge();
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d  length %4d  bits checked %3d  errors %3d", chain, length[chain], checked[chain],
               errors[chain]);
  endtask

  // ==========================================================================
  // Reset values
  // ==========================================================================

  // The table gives chain, position from scan_in and the value seen at
  // scan_out for every flop whose register has a reset. Both resets are
  // pulsed between shift edges, with the synchronizers bypassed, and the
  // chains are then shifted out. The pattern goes on shifting in, so that
  // the frame below starts from shifted values again.
  task automatic check_reset_values(output bit passed);
    int    file;
    int    entry[3];
    int    expected [CHAINS][int];
    int    entries = 0;
    int    wrong = 0;
    string path;

    if (!$value$plusargs("resets=%s", path) || (file = $fopen(path, "r")) == 0) begin
      $display("reset: no table of reset values");
      passed = 1'b0;
      return;
    end
    while ($fscanf(file, "%d %d %d", entry[0], entry[1], entry[2]) == 3) begin
      expected[entry[0]][entry[1]] = entry[2];
      entries++;
    end
    $fclose(file);

    scan_en = 1'b0;
    #(PERIOD_NS / 2.0);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(PERIOD_NS / 2.0);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #(PERIOD_NS / 2.0);
    scan_en = 1'b1;

    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = next_bit(chain);
      #(PERIOD_NS / 2.0 - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[chain].exists(length[chain] - 1 - cycle) &&
            scan_out[chain] !== 1'(expected[chain][length[chain] - 1 - cycle])) begin
          wrong++;
          if (wrong <= 3)
            $display("reset: chain %0d position %0d shows %b after the reset", chain, length[chain] - 1 - cycle,
                     scan_out[chain]);
        end
      end
      shift_edge();
    end

    $display("reset: %0d flops with a reset, %0d not restored", entries, wrong);
    passed = entries > 0 && wrong == 0;
  endtask

  // ==========================================================================
  // Case of the frame
  // ==========================================================================

  typedef struct {
    bit           beat;
    bit           chirp;
    logic [2:0]   pixel;
    logic [5:0]   group;
    bit           ready;
    logic [255:0] data;
  } step_t;

  step_t       steps[$];
  logic [31:0] setup_address[$];
  logic [31:0] setup_data[$];
  int          changing_cycle[$];
  int          frame_edge = -1;
  int          frame_tag = -1;
  int          expected_cycle[$];
  logic [47:0] expected_record[$];
  bit          case_read = 1'b1;

  function automatic bit content_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b0;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b1;
    end
    return 1'b0;
  endfunction

  // Register reads are left out, because they change no state that reaches a
  // record. Writes and core resets are noted, and the frame must end before
  // the first of them.
  function automatic void parse_stimulus(string line);
    step_t step;
    int    value[4];
    int    count;
    string domain;
    step = '{default: '0};
    case (line[0])
      "S": begin
        if ($sscanf(line, "S %d %h", value[0], value[1]) != 2) case_read = 1'b0;
        setup_address.push_back(value[0]);
        setup_data.push_back(value[1]);
      end
      "B": begin
        if ($sscanf(line, "B %d %d %d %d %h", value[0], value[1], value[2], value[3], step.data) != 5)
          case_read = 1'b0;
        step.beat  = 1'b1;
        step.chirp = value[0] != 0;
        step.pixel = value[1];
        step.group = value[2];
        step.ready = value[3] != 0;
        steps.push_back(step);
      end
      "I": begin
        if ($sscanf(line, "I %d %d", count, value[0]) != 2) case_read = 1'b0;
        step.ready = value[0] != 0;
        repeat (count) steps.push_back(step);
      end
      "W": begin
        if ($sscanf(line, "W %d", value[0]) != 1) case_read = 1'b0;
        changing_cycle.push_back(value[0]);
      end
      "X": begin
        if ($sscanf(line, "X %s %d", domain, value[0]) != 2) case_read = 1'b0;
        changing_cycle.push_back(value[0]);
      end
      "R": ;
      default: case_read = 1'b0;
    endcase
  endfunction

  // Records of the first completed frame, which carry its tag
  function automatic void parse_expected(string line);
    int          value[3];
    logic [47:0] record;
    case (line[0])
      "F": begin
        if ($sscanf(line, "F %d %d %d", value[0], value[1], value[2]) != 3) case_read = 1'b0;
        if (value[0] == 0) begin
          frame_edge = value[1];
          frame_tag  = value[2];
        end
      end
      "T": begin
        if ($sscanf(line, "T %d %h", value[0], record) != 2) case_read = 1'b0;
        if (frame_tag >= 0 && record[47:37] == frame_tag) begin
          expected_cycle.push_back(value[0]);
          expected_record.push_back(record);
        end
      end
      "C", "L": ;
      default: case_read = 1'b0;
    endcase
  endfunction

  task automatic read_case_file(string path, bit results);
    int    file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      case_read = 1'b0;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (!content_line(line)) continue;
      if (results) parse_expected(line);
      else parse_stimulus(line);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Functional clocks, reset and register port
  // ==========================================================================

  int core_edge = 0;

  always @(posedge clk_core) core_edge++;

  task automatic start_clocks();
    fork
      forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
      begin
        #(CFG_PHASE_NS);
        forever #(PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none
  endtask

`include "register_access.svh"

  // ==========================================================================
  // Frame after the core reset
  // ==========================================================================

  // Outputs are sampled at the falling edge, which the next rising edge
  // takes. Every transfer from the end of the core reset on is checked.
  bit watching = 1'b0;
  int origin = 0;
  int transfers = 0;
  int mismatches = 0;

  always @(negedge clk_core) begin
    if (watching && $isunknown(det_valid)) begin
      mismatches++;
      if (mismatches <= 3) $display("frame: det_valid unknown at cycle %0d", core_edge + 1 - origin);
    end
    if (watching && det_valid === 1'b1 && det_ready === 1'b1) begin
      if (transfers >= expected_cycle.size() || expected_cycle[transfers] != core_edge + 1 - origin ||
          expected_record[transfers] !== det_data) begin
        mismatches++;
        if (mismatches <= 3)
          $display("frame: transfer %0d at cycle %0d is %h, expected %0d %h", transfers, core_edge + 1 - origin,
                   det_data, transfers < expected_cycle.size() ? expected_cycle[transfers] : -1,
                   transfers < expected_cycle.size() ? expected_record[transfers] : '0);
      end
      transfers++;
    end
  end

  // The tester leaves shift with both resets asserted before any functional
  // edge, so every register that only shift has loaded must be restored by
  // the reset. The register port's bridge is reset by rst_cfg_n alone.
  task automatic run_frame(output bit passed);
    int last_cycle;

    read_case_file({case_folder, "/stimulus.txt"}, 1'b0);
    read_case_file({case_folder, "/expected.txt"}, 1'b1);
    last_cycle = expected_cycle.size() > 0 ? expected_cycle[$] + DRAIN_CYCLES : -1;
    foreach (changing_cycle[i])
      if (changing_cycle[i] <= last_cycle) case_read = 1'b0;
    if (!case_read || frame_edge < 0 || expected_cycle.size() == 0 || last_cycle >= steps.size()) begin
      $display("frame: case %s cannot be run as one frame", case_folder);
      passed = 1'b0;
      return;
    end

    scan_en    = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    test_mode  = 1'b0;
    start_clocks();
    #(RESET_NS);
    @(negedge clk_core) rst_core_n = 1'b1;
    watching = 1'b1;
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
    #(SETTLE_NS);
    foreach (setup_address[i]) access(1'b1, setup_address[i], setup_data[i]);

    // Beats up to the frame's last, then idle cycles with the case's det_ready
    @(posedge clk_core);
    #(DRIVE_NS);
    origin = core_edge + 1;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      spec_valid       = steps[cycle].beat && cycle <= frame_edge;
      spec_chirp_start = steps[cycle].chirp;
      spec_pixel       = steps[cycle].pixel;
      spec_bin         = steps[cycle].group;
      spec_data        = steps[cycle].data;
      det_ready        = steps[cycle].ready;
      @(posedge clk_core);
      #(DRIVE_NS);
    end

    $display("frame: tag %0d, %0d records expected, %0d transfers, %0d differ, %0d of %0d writes acknowledged",
             frame_tag, expected_cycle.size(), transfers, mismatches, acknowledges, setup_address.size());
    passed = mismatches == 0 && transfers == expected_cycle.size() && acknowledges == setup_address.size();
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    bit shifted;
    bit reset_passed;
    bit frame_passed;
    #1;
    shift_chains();
    shifted = errors.sum() == 0 && checked.sum() == CHAINS * CHECKED_BITS;
    check_reset_values(reset_passed);
    run_frame(frame_passed);
    $display("SHIFT %s", shifted ? "PASS" : "FAIL");
    $display("RESET %s", reset_passed ? "PASS" : "FAIL");
    $display("FRAME %s", frame_passed ? "PASS" : "FAIL");
    if (shifted && reset_passed && frame_passed) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
