// ============================================================================
// cfar_control.sv  CFAR bin tracking and per-frame settings
// ============================================================================

module cfar_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [8:0]  in_bin,
    input  logic        in_first,
    input  logic [7:0]  frame_scale,
    input  logic [18:0] frame_magnitude_threshold,
    input  logic [21:0] frame_noise_floor,
    input  logic [10:0] frame_tag,
    input  logic [8:0]  range_start,
    output logic        sum_load,
    output logic        compare_load,
    output logic [7:0]  scale,
    output logic [18:0] magnitude_threshold,
    output logic [21:0] noise_floor,
    output logic        result_valid,
    output logic [8:0]  result_bin,
    output logic [10:0] result_tag
);

    localparam int GUARD_AND_REFERENCE = 5;

    logic [8:0] sum_bin;
    logic [8:0] range_start_copy;

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    // A sum is loaded when the leading reference cell of a tested bin arrives
    assign sum_load = in_valid && in_bin >= 9'(2 * GUARD_AND_REFERENCE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_load <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            compare_load <= sum_load;
            // Bins below the range start give no result. The test sits ahead
            // of the register, so a frame's last bin meets its own copy.
            result_valid <= compare_load && sum_bin >= range_start_copy;
        end
    end

    // ------------------------------------------------------------------------
    // Frame settings
    // ------------------------------------------------------------------------

    // Settings and tag switch as the frame's bin 0 enters the window. The
    // previous frame's last tested bin has then left the decision stage.
    logic settings_load;
    logic settings_clk;
    logic [10:0] active_tag;

    assign settings_load = in_valid && in_first;

    clock_gate u_settings_gate (
        .clk        (clk),
        .enable     (settings_load),
        .test_enable(scan_en),
        .gated_clk  (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        scale               <= frame_scale;
        magnitude_threshold <= frame_magnitude_threshold;
        noise_floor         <= frame_noise_floor;
        active_tag          <= frame_tag;
        range_start_copy    <= range_start;
    end

    // ------------------------------------------------------------------------
    // Bin and tag of the result
    // ------------------------------------------------------------------------

    logic sum_clk;
    logic compare_clk;

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (sum_load),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    clock_gate u_compare_gate (
        .clk        (clk),
        .enable     (compare_load),
        .test_enable(scan_en),
        .gated_clk  (compare_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_bin <= in_bin - 9'(GUARD_AND_REFERENCE);
    end

    always_ff @(posedge compare_clk) begin
        result_bin <= sum_bin;
        result_tag <= active_tag;
    end

endmodule
