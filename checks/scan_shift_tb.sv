`timescale 1ns/1ps
// ============================================================================
// scan_shift_tb.sv  Pattern shift through every scan chain
// ============================================================================

module scan_shift_tb;

  localparam int  CHAINS       = 9;
  localparam int  CHECKED_BITS = 200;
  localparam real PERIOD_NS    = 40.0;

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

  initial begin
    #1;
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
      #2.0;

      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      clk_cfg  = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d  length %4d  bits checked %3d  errors %3d", chain, length[chain], checked[chain],
               errors[chain]);
    if (errors.sum() == 0 && checked.sum() == CHAINS * CHECKED_BITS) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
