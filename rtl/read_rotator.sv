// ============================================================================
// read_rotator.sv  Set select and rotation into pixel order
// ============================================================================

module read_rotator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         capture_valid,
    input  logic         capture_set,
    input  logic [8:0]   capture_bin,
    input  logic         capture_first,
    input  logic [7:0]   capture_rotation,
    input  logic [255:0] capture_a,
    input  logic [255:0] capture_b,

    output logic         beat_valid,
    output logic [8:0]   beat_bin,
    output logic         beat_first,
    output logic [255:0] beat_pixels
);

    // Set select
    logic [255:0] selected;

    assign selected = capture_set ? capture_b : capture_a;

    // Pixel p of bin b comes from bank (p + b) mod 8
    // The one-hot rotation comes straight from a register, so the selects
    // are settled before the capture words arrive.
    logic [255:0] rotated;

    for (genvar p = 0; p < 8; p++) begin : gen_pixel
        always_comb begin
            rotated[32*p +: 32] = '0;
            for (int r = 0; r < 8; r++) begin
                rotated[32*p +: 32] |= {32{capture_rotation[r]}} & selected[32*((p + r) % 8) +: 32];
            end
        end
    end

    // Output register
    logic output_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= capture_valid;
        end
    end

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (capture_valid),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        beat_bin <= capture_bin;
        beat_first <= capture_first;
        beat_pixels <= rotated;
    end

endmodule
