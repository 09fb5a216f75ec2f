`timescale 1ns/1ps
// ============================================================================
// reset_state_tb.sv  Control outputs known from reset on
// ============================================================================

module reset_state_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real CFG_PERIOD_NS  = 40.0;
  localparam real RESET_NS       = 400.0;
  localparam real RUN_NS         = 4000.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

`include "dut_ports.svh"
`include "register_access.svh"

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #7.1;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Both resets are asserted from time 0, so every sample below lies after reset.
  // Each domain is later reset alone while the other runs.
  initial begin
    #(RESET_NS);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int unknown_valid = 0;
  int unknown_ack   = 0;
  int unknown_data  = 0;
  int samples       = 0;

  initial begin
    #1.0;
    while ($realtime < RUN_NS) begin
      samples++;
      if ($isunknown(det_valid)) begin
        if (unknown_valid == 0) $display("det_valid unknown at %0.3f ns", $realtime);
        unknown_valid++;
      end
      if ($isunknown(cfg_ack)) begin
        if (unknown_ack == 0) $display("cfg_ack unknown at %0.3f ns", $realtime);
        unknown_ack++;
      end
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        if (unknown_data == 0) $display("cfg_rdata unknown with cfg_ack at %0.3f ns", $realtime);
        unknown_data++;
      end
      #1.0;
    end
    $display("samples %0d, unknown det_valid %0d, cfg_ack %0d, cfg_rdata with cfg_ack %0d", samples,
             unknown_valid, unknown_ack, unknown_data);
    $display("acknowledges %0d of 5", acknowledges);
    if (unknown_valid + unknown_ack + unknown_data == 0 && acknowledges == 5) $display("RESET STATE PASS");
    else $display("RESET STATE FAIL");
    $finish;
  end

  // ==========================================================================
  // Register accesses after reset
  // ==========================================================================

  initial begin
    #(RESET_NS + 200.0);
    access(1'b0, 4'd1, '0);
    access(1'b1, 4'd0, 32'h1);
    access(1'b0, 4'd7, '0);

    // Each domain reset alone
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    access(1'b0, 4'd0, '0);
    @(negedge clk_cfg) rst_cfg_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
    access(1'b0, 4'd1, '0);
  end

endmodule
