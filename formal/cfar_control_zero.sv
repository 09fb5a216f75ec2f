// ============================================================================
// cfar_control_zero.sv  CFAR control with a range start of 0
// ============================================================================

module cfar_control_zero (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [8:0]  in_bin,
    input  logic        in_first,
    input  logic [7:0]  frame_scale,
    input  logic [18:0] frame_magnitude_threshold,
    input  logic [21:0] frame_noise_floor,
    input  logic [10:0] frame_tag,
    output logic        sum_load,
    output logic        compare_load,
    output logic [7:0]  scale,
    output logic [18:0] magnitude_threshold,
    output logic [21:0] noise_floor,
    output logic        result_valid,
    output logic [8:0]  result_bin,
    output logic [10:0] result_tag
);

    cfar_control u_cfar_control (
`ifdef RELEASE_1_2
        .range_start              (9'd0),
`endif
        .clk                      (clk_core),
        .rst_n                    (rst_core_n),
        .scan_en                  (scan_en),
        .in_valid                 (in_valid),
        .in_bin                   (in_bin),
        .in_first                 (in_first),
        .frame_scale              (frame_scale),
        .frame_magnitude_threshold(frame_magnitude_threshold),
        .frame_noise_floor        (frame_noise_floor),
        .frame_tag                (frame_tag),
        .sum_load                 (sum_load),
        .compare_load             (compare_load),
        .scale                    (scale),
        .magnitude_threshold      (magnitude_threshold),
        .noise_floor              (noise_floor),
        .result_valid             (result_valid),
        .result_bin               (result_bin),
        .result_tag               (result_tag)
    );

endmodule
