// ============================================================================
// word_8_filter.sv  Beamformer with register port requests for word 8 held
// ============================================================================

module word_8_filter #(
    parameter int INTERPOLATORS = 1
) (
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,
    input  logic         spec_valid,
    input  logic         spec_chirp_start,
    input  logic [2:0]   spec_pixel,
    input  logic [5:0]   spec_bin,
    input  logic [255:0] spec_data,
    output logic         det_valid,
    input  logic         det_ready,
    output logic [47:0]  det_data,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [3:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    localparam logic [3:0] ADDRESS_RANGE_START = 4'd8;

    logic core_request;

    // The bridge registers cfg_addr at the edge that takes the request, so no
    // command for word 8 can reach the register file.
    assign core_request = cfg_req & (cfg_addr != ADDRESS_RANGE_START);

    linlithgow_bf #(
        .INTERPOLATORS(INTERPOLATORS)
    ) u_core (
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
        .cfg_req         (core_request),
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

endmodule
