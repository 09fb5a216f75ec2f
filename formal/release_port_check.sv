// ============================================================================
// release_port_check.sv  Register port of both releases, word 8 held
// ============================================================================

module release_port_check;

    (* gclk *) wire solver_step;

    // Clocks toggle and resets are asserted whenever the solver chooses,
    // with both resets asserted at the start
    (* anyseq *) wire core_toggle;
    (* anyseq *) wire cfg_toggle;
    (* anyseq *) wire core_reset_request;
    (* anyseq *) wire cfg_reset_request;

    reg       clk_core   = 1'b0;
    reg       clk_cfg    = 1'b0;
    reg       rst_core_n = 1'b0;
    reg       rst_cfg_n  = 1'b0;
    reg       started    = 1'b0;
    reg [2:0] core_edges = 3'd0;
    reg [1:0] cfg_edges  = 2'd0;
    wire      pulse_done = core_edges == 3'd4 && cfg_edges == 2'd3;

    // rst_cfg_n, once asserted, stays low for the interface's minimum pulse
    // of 3 clk_core cycles and 2 clk_cfg cycles, with an edge of each to
    // spare, because the bridge's clk_core half is cleared synchronously.
    // The comparison starts after the first such pulse, with the core reset
    // asserted in it too. rst_core_n may fall and rise at any step.
    always @(posedge solver_step) begin
        if (core_toggle) clk_core <= !clk_core;
        if (cfg_toggle)  clk_cfg  <= !clk_cfg;
        rst_core_n <= started ? !core_reset_request : 1'b0;
        if (!rst_cfg_n && !pulse_done) begin
            if (core_toggle && !clk_core && core_edges != 3'd4) core_edges <= core_edges + 3'd1;
            if (cfg_toggle && !clk_cfg && cfg_edges != 2'd3) cfg_edges <= cfg_edges + 2'd1;
        end else begin
            rst_cfg_n <= !cfg_reset_request;
            if (cfg_reset_request) begin
                core_edges <= 3'd0;
                cfg_edges  <= 2'd0;
            end
            if (!rst_cfg_n) started <= 1'b1;
        end
    end

    (* anyseq *) wire        cfg_req;
    (* anyseq *) wire        cfg_write;
    (* anyseq *) wire [3:0]  cfg_addr;
    (* anyseq *) wire [21:0] cfg_wdata;
    (* anyseq *) wire [2:0]  peak_drops;
    (* anyseq *) wire [2:0]  fifo_drops;
    (* anyseq *) wire        frame_drop;
    (* anyseq *) wire [5:0]  fifo_level;
    (* anyseq *) wire        reader_busy;

    wire trigger;

    miter u_miter (
        .in_clk_core           (clk_core),
        .in_clk_cfg            (clk_cfg),
        .in_rst_core_n         (rst_core_n),
        .in_rst_cfg_n          (rst_cfg_n),
        .in_test_mode          (1'b0),
        .in_scan_en            (1'b0),
        .in_cfg_req            (cfg_req),
        .in_cfg_write          (cfg_write),
        .in_cfg_addr           (cfg_addr),
        .in_cfg_wdata          (cfg_wdata),
        .in_peak_drops         (peak_drops),
        .in_fifo_drops         (fifo_drops),
        .in_frame_drop         (frame_drop),
        .in_fifo_level         (fifo_level),
        .in_reader_busy        (reader_busy),
        .trigger               (trigger)
    );

    // Every output, range start included, agrees from then on
    always @(*) begin
        if (started) assert (!trigger);
    end

endmodule
