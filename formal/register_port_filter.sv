// ============================================================================
// register_port_filter.sv  Register port with word 8 requests held
// ============================================================================

module register_port_filter (
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [21:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic [2:0]  peak_drops,
    input  logic [2:0]  fifo_drops,
    input  logic        frame_drop,
    input  logic [5:0]  fifo_level,
    input  logic        reader_busy,
    output logic        enable,
    output logic [7:0]  cfar_scale,
    output logic [18:0] magnitude_threshold,
    output logic [21:0] noise_floor,
    output logic [8:0]  range_start
);

    localparam logic [3:0] ADDRESS_RANGE_START = 4'd8;

    logic        core_reset_n;
    logic        cfg_reset_n;
    logic        access_valid;
    logic        access_write;
    logic [3:0]  access_address;
    logic [21:0] access_write_data;
    logic [21:0] access_read_data;

    reset_synchronizer u_core_reset (
        .clk        (clk_core),
        .reset_in_n (rst_core_n),
        .test_mode  (test_mode),
        .reset_out_n(core_reset_n)
    );

    reset_synchronizer u_cfg_reset (
        .clk        (clk_cfg),
        .reset_in_n (rst_cfg_n),
        .test_mode  (test_mode),
        .reset_out_n(cfg_reset_n)
    );

    config_bridge u_config_bridge (
        .clk_cfg          (clk_cfg),
        .cfg_reset_n      (cfg_reset_n),
        .cfg_req          (cfg_req & (cfg_addr != ADDRESS_RANGE_START)),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .clk              (clk_core),
        .rst_cfg_n        (rst_cfg_n),
        .core_reset_n     (core_reset_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .read_data        (access_read_data)
    );

    // Release 1.1 has no range start, which reads as 0 here
`ifdef RELEASE_1_2
    register_file u_register_file (
        .range_start        (range_start),
`else
    assign range_start = '0;

    register_file u_register_file (
`endif
        .clk                (clk_core),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .read_data          (access_read_data),
        .peak_drops         (peak_drops),
        .fifo_drops         (fifo_drops),
        .frame_drop         (frame_drop),
        .fifo_level         (fifo_level),
        .reader_busy        (reader_busy),
        .enable             (enable),
        .cfar_scale         (cfar_scale),
        .magnitude_threshold(magnitude_threshold),
        .noise_floor        (noise_floor)
    );

endmodule
