// ============================================================================
// magnitude.sv  Max plus three-eighths min magnitude of each beam
// ============================================================================

module magnitude (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [8:0]   in_bin,
    input  logic         in_first,
    input  logic [303:0] in_parts,
    output logic         out_valid,
    output logic [8:0]   out_bin,
    output logic         out_first,
    output logic [151:0] out_magnitudes
);

    // ------------------------------------------------------------------------
    // Valid flag and clock gate
    // ------------------------------------------------------------------------

    logic stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    // ------------------------------------------------------------------------
    // Approximation per beam
    // ------------------------------------------------------------------------

    // The spatial FFT delivers the absolute value of each part
    logic [18:0] absolute_real [8];
    logic [18:0] absolute_imag [8];
    logic [18:0] larger        [8];
    logic [18:0] smaller       [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            absolute_real[k] = in_parts[38*k +: 19];
            absolute_imag[k] = in_parts[38*k+19 +: 19];
            larger[k]        = absolute_real[k] > absolute_imag[k] ? absolute_real[k] : absolute_imag[k];
            smaller[k]       = absolute_real[k] > absolute_imag[k] ? absolute_imag[k] : absolute_real[k];
        end
    end

    always_ff @(posedge stage_clk) begin
        for (int k = 0; k < 8; k++) begin
            out_magnitudes[19*k +: 19] <= larger[k] + 19'((22'(smaller[k]) * 22'd3) >> 3);
        end
        out_bin   <= in_bin;
        out_first <= in_first;
    end

endmodule
