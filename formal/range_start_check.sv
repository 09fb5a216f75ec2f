// ============================================================================
// range_start_check.sv  RANGE_START stays 0 without word 8 requests
// ============================================================================

module range_start_check;

    // Two free-running clocks, each toggling whenever the solver chooses,
    // so every phase between them is covered
    (* gclk *) wire solver_step;
    (* anyseq *) wire core_toggle;
    (* anyseq *) wire cfg_toggle;

    reg clk_core = 1'b0;
    reg clk_cfg  = 1'b0;

    always @(posedge solver_step) begin
        if (core_toggle) clk_core <= !clk_core;
        if (cfg_toggle)  clk_cfg  <= !clk_cfg;
    end

    // Both resets asserted at the start and again whenever the solver chooses
    (* anyseq *) wire core_reset_request;
    (* anyseq *) wire cfg_reset_request;

    reg rst_core_n = 1'b0;
    reg rst_cfg_n  = 1'b0;

    always @(posedge solver_step) begin
        rst_core_n <= !core_reset_request;
        rst_cfg_n  <= !cfg_reset_request;
    end

    // Any access sequence and any counter events
    (* anyseq *) wire        cfg_req;
    (* anyseq *) wire        cfg_write;
    (* anyseq *) wire [3:0]  cfg_addr;
    (* anyseq *) wire [21:0] cfg_wdata;
    (* anyseq *) wire [2:0]  peak_drops;
    (* anyseq *) wire [2:0]  fifo_drops;
    (* anyseq *) wire        frame_drop;
    (* anyseq *) wire [5:0]  fifo_level;
    (* anyseq *) wire        reader_busy;

    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire        enable;
    wire [7:0]  cfar_scale;
    wire [18:0] magnitude_threshold;
    wire [21:0] noise_floor;
    wire [8:0]  range_start;

    register_port_filter u_port (
        .clk_core           (clk_core),
        .clk_cfg            (clk_cfg),
        .rst_core_n         (rst_core_n),
        .rst_cfg_n          (rst_cfg_n),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .peak_drops         (peak_drops),
        .fifo_drops         (fifo_drops),
        .frame_drop         (frame_drop),
        .fifo_level         (fifo_level),
        .reader_busy        (reader_busy),
        .enable             (enable),
        .cfar_scale         (cfar_scale),
        .magnitude_threshold(magnitude_threshold),
        .noise_floor        (noise_floor),
        .range_start        (range_start)
    );

    // The register may hold anything until the core reset has reached it
    reg reset_seen = 1'b0;

    always @(posedge solver_step) begin
        if (!rst_core_n) reset_seen <= 1'b1;
    end

    always @(*) begin
        if (reset_seen && rst_core_n) assert (range_start == 9'd0);
    end

endmodule
