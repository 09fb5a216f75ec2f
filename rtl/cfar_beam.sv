// ============================================================================
// cfar_beam.sv  Cell-averaging CFAR window and decision of one beam
// ============================================================================

module cfar_beam (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [18:0] in_magnitude,
    input  logic        sum_load,
    input  logic        compare_load,
    input  logic [7:0]  scale,
    input  logic [18:0] magnitude_threshold,
    input  logic [21:0] noise_floor,
    output logic        detect,
    output logic [18:0] cut_magnitude
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic window_clk;
    logic sum_clk;
    logic compare_clk;

    clock_gate u_window_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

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

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    // The window moves only with valid bins. A frame is read without gaps,
    // so every tested cell still sees its own frame's neighbours.
    logic [18:0] window [10];

    always_ff @(posedge window_clk) begin
        window[0] <= in_magnitude;
        for (int i = 1; i < 10; i++) begin
            window[i] <= window[i-1];
        end
    end

    // ------------------------------------------------------------------------
    // Reference sum
    // ------------------------------------------------------------------------

    // The leading cell is taken from the input, so the cell under test is
    // window[4] here and window[5] after the shift that loads the sum.
    logic [21:0] reference_sum;
    logic [21:0] reference_level;

    always_comb begin
        reference_sum = 22'(in_magnitude) + 22'(window[0]) + 22'(window[1]) + 22'(window[2])
                      + 22'(window[6]) + 22'(window[7]) + 22'(window[8]) + 22'(window[9]);
    end

    always_ff @(posedge sum_clk) begin
        reference_level <= reference_sum > noise_floor ? reference_sum : noise_floor;
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    logic [29:0] threshold_product;

    assign threshold_product = 30'(scale) * 30'(reference_level);

    always_ff @(posedge compare_clk) begin
        detect        <= (30'({window[5], 7'b0}) > threshold_product) && (window[5] >= magnitude_threshold);
        cut_magnitude <= window[5];
    end

endmodule
