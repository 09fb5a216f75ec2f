// ============================================================================
// spatial_fft.sv  Eight-point spatial FFT across the pixel lanes
// ============================================================================

module spatial_fft (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [8:0]   in_bin,
    input  logic         in_first,
    input  logic [255:0] in_pixels,
    output logic         out_valid,
    output logic [8:0]   out_bin,
    output logic         out_first,
    output logic [303:0] out_parts
);

    // Multiply by 23170 / 2^15 and round to nearest
    function automatic logic signed [17:0] root_half(input logic signed [17:0] value);
        return 18'((34'(value) * 34'sd23170 + 34'sd16384) >>> 15);
    endfunction

    // Absolute values fit 19 bits because the beams never reach -2^19
    function automatic logic [18:0] absolute(input logic signed [19:0] value);
        return value[19] ? 19'(-value) : value[18:0];
    endfunction

    // ------------------------------------------------------------------------
    // Valid flags and stage clock gates
    // ------------------------------------------------------------------------

    logic [4:1] stage_valid;
    logic [4:1] stage_enable;
    logic [4:1] stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= stage_enable;
        end
    end

    assign stage_enable = {stage_valid[3:1], in_valid};

    for (genvar s = 1; s <= 4; s++) begin : gen_stage_gate
        clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (stage_enable[s]),
            .test_enable(scan_en),
            .gated_clk  (stage_clk[s])
        );
    end

    // ------------------------------------------------------------------------
    // Stage 1  lane butterflies
    // ------------------------------------------------------------------------

    logic signed [15:0] x_real          [8];
    logic signed [15:0] x_imag          [8];
    logic signed [16:0] difference_real [4];
    logic signed [16:0] difference_imag [4];

    always_comb begin
        for (int n = 0; n < 8; n++) begin
            x_real[n] = in_pixels[32*n +: 16];
            x_imag[n] = in_pixels[32*n+16 +: 16];
        end
        for (int n = 0; n < 4; n++) begin
            difference_real[n] = 17'(x_real[n]) - 17'(x_real[n+4]);
            difference_imag[n] = 17'(x_imag[n]) - 17'(x_imag[n+4]);
        end
    end

    logic signed [16:0] stage1_sum_real [4];
    logic signed [16:0] stage1_sum_imag [4];
    logic signed [16:0] stage1_odd0_real;
    logic signed [16:0] stage1_odd0_imag;
    logic signed [17:0] stage1_twiddle1_real;
    logic signed [17:0] stage1_twiddle1_imag;
    logic signed [16:0] stage1_odd2_real;
    logic signed [16:0] stage1_odd2_imag;
    logic signed [17:0] stage1_twiddle3_real;
    logic signed [17:0] stage1_twiddle3_imag;
    logic [8:0]         stage1_bin;
    logic               stage1_first;

    always_ff @(posedge stage_clk[1]) begin
        for (int n = 0; n < 4; n++) begin
            stage1_sum_real[n] <= 17'(x_real[n]) + 17'(x_real[n+4]);
            stage1_sum_imag[n] <= 17'(x_imag[n]) + 17'(x_imag[n+4]);
        end
        stage1_odd0_real     <= difference_real[0];
        stage1_odd0_imag     <= difference_imag[0];
        stage1_twiddle1_real <= 18'(difference_real[1]) + 18'(difference_imag[1]);
        stage1_twiddle1_imag <= 18'(difference_imag[1]) - 18'(difference_real[1]);
        stage1_odd2_real     <= difference_imag[2];
        stage1_odd2_imag     <= -difference_real[2];
        stage1_twiddle3_real <= 18'(difference_imag[3]) - 18'(difference_real[3]);
        stage1_twiddle3_imag <= -18'(difference_real[3]) - 18'(difference_imag[3]);
        stage1_bin           <= in_bin;
        stage1_first         <= in_first;
    end

    // ------------------------------------------------------------------------
    // Stage 2  twiddle products and second butterflies
    // ------------------------------------------------------------------------

    logic signed [17:0] stage2_even_sum_real        [2];
    logic signed [17:0] stage2_even_sum_imag        [2];
    logic signed [17:0] stage2_even_difference_real [2];
    logic signed [17:0] stage2_even_difference_imag [2];
    logic signed [17:0] twiddled1_real;
    logic signed [17:0] twiddled1_imag;
    logic signed [17:0] twiddled3_real;
    logic signed [17:0] twiddled3_imag;
    logic signed [17:0] stage2_odd_sum0_real;
    logic signed [17:0] stage2_odd_sum0_imag;
    logic signed [18:0] stage2_odd_sum1_real;
    logic signed [18:0] stage2_odd_sum1_imag;
    logic signed [17:0] stage2_odd_difference0_real;
    logic signed [17:0] stage2_odd_difference0_imag;
    logic signed [18:0] stage2_odd_difference1_real;
    logic signed [18:0] stage2_odd_difference1_imag;

    always_comb begin
        twiddled1_real = root_half(stage1_twiddle1_real);
        twiddled1_imag = root_half(stage1_twiddle1_imag);
        twiddled3_real = root_half(stage1_twiddle3_real);
        twiddled3_imag = root_half(stage1_twiddle3_imag);
    end
    logic [8:0]         stage2_bin;
    logic               stage2_first;

    always_ff @(posedge stage_clk[2]) begin
        stage2_even_sum_real[0]        <= 18'(stage1_sum_real[0]) + 18'(stage1_sum_real[2]);
        stage2_even_sum_imag[0]        <= 18'(stage1_sum_imag[0]) + 18'(stage1_sum_imag[2]);
        stage2_even_sum_real[1]        <= 18'(stage1_sum_real[1]) + 18'(stage1_sum_real[3]);
        stage2_even_sum_imag[1]        <= 18'(stage1_sum_imag[1]) + 18'(stage1_sum_imag[3]);
        stage2_even_difference_real[0] <= 18'(stage1_sum_real[0]) - 18'(stage1_sum_real[2]);
        stage2_even_difference_imag[0] <= 18'(stage1_sum_imag[0]) - 18'(stage1_sum_imag[2]);
        stage2_even_difference_real[1] <= 18'(stage1_sum_imag[1]) - 18'(stage1_sum_imag[3]);
        stage2_even_difference_imag[1] <= 18'(stage1_sum_real[3]) - 18'(stage1_sum_real[1]);
        stage2_odd_sum0_real           <= 18'(stage1_odd0_real) + 18'(stage1_odd2_real);
        stage2_odd_sum0_imag           <= 18'(stage1_odd0_imag) + 18'(stage1_odd2_imag);
        stage2_odd_sum1_real           <= 19'(twiddled1_real) + 19'(twiddled3_real);
        stage2_odd_sum1_imag           <= 19'(twiddled1_imag) + 19'(twiddled3_imag);
        stage2_odd_difference0_real    <= 18'(stage1_odd0_real) - 18'(stage1_odd2_real);
        stage2_odd_difference0_imag    <= 18'(stage1_odd0_imag) - 18'(stage1_odd2_imag);
        stage2_odd_difference1_real    <= 19'(twiddled1_imag) - 19'(twiddled3_imag);
        stage2_odd_difference1_imag    <= 19'(twiddled3_real) - 19'(twiddled1_real);
        stage2_bin       <= stage1_bin;
        stage2_first     <= stage1_first;
    end

    // ------------------------------------------------------------------------
    // Stage 3  beams
    // ------------------------------------------------------------------------

    logic signed [19:0] stage3_even_beam_real [4];
    logic signed [19:0] stage3_even_beam_imag [4];
    logic signed [19:0] stage3_odd_beam_real  [4];
    logic signed [19:0] stage3_odd_beam_imag  [4];
    logic [8:0]         stage3_bin;
    logic               stage3_first;

    always_ff @(posedge stage_clk[3]) begin
        stage3_even_beam_real[0]    <= 20'(stage2_even_sum_real[0]) + 20'(stage2_even_sum_real[1]);
        stage3_even_beam_imag[0]    <= 20'(stage2_even_sum_imag[0]) + 20'(stage2_even_sum_imag[1]);
        stage3_even_beam_real[2]    <= 20'(stage2_even_sum_real[0]) - 20'(stage2_even_sum_real[1]);
        stage3_even_beam_imag[2]    <= 20'(stage2_even_sum_imag[0]) - 20'(stage2_even_sum_imag[1]);
        stage3_even_beam_real[1]    <= 20'(stage2_even_difference_real[0]) + 20'(stage2_even_difference_real[1]);
        stage3_even_beam_imag[1]    <= 20'(stage2_even_difference_imag[0]) + 20'(stage2_even_difference_imag[1]);
        stage3_even_beam_real[3]    <= 20'(stage2_even_difference_real[0]) - 20'(stage2_even_difference_real[1]);
        stage3_even_beam_imag[3]    <= 20'(stage2_even_difference_imag[0]) - 20'(stage2_even_difference_imag[1]);
        stage3_odd_beam_real[0]     <= 20'(stage2_odd_sum0_real) + 20'(stage2_odd_sum1_real);
        stage3_odd_beam_imag[0]     <= 20'(stage2_odd_sum0_imag) + 20'(stage2_odd_sum1_imag);
        stage3_odd_beam_real[2]     <= 20'(stage2_odd_sum0_real) - 20'(stage2_odd_sum1_real);
        stage3_odd_beam_imag[2]     <= 20'(stage2_odd_sum0_imag) - 20'(stage2_odd_sum1_imag);
        stage3_odd_beam_real[1]     <= 20'(stage2_odd_difference0_real) + 20'(stage2_odd_difference1_real);
        stage3_odd_beam_imag[1]     <= 20'(stage2_odd_difference0_imag) + 20'(stage2_odd_difference1_imag);
        stage3_odd_beam_real[3]     <= 20'(stage2_odd_difference0_real) - 20'(stage2_odd_difference1_real);
        stage3_odd_beam_imag[3]     <= 20'(stage2_odd_difference0_imag) - 20'(stage2_odd_difference1_imag);
        stage3_bin                  <= stage2_bin;
        stage3_first                <= stage2_first;
    end

    // ------------------------------------------------------------------------
    // Stage 4  absolute values
    // ------------------------------------------------------------------------

    // The magnitude stage would otherwise take these in series with its
    // compare, where they were the largest source of glitch power
    logic [18:0] absolute_real [8];
    logic [18:0] absolute_imag [8];

    always_ff @(posedge stage_clk[4]) begin
        for (int k = 0; k < 4; k++) begin
            absolute_real[2*k]   <= absolute(stage3_even_beam_real[k]);
            absolute_imag[2*k]   <= absolute(stage3_even_beam_imag[k]);
            absolute_real[2*k+1] <= absolute(stage3_odd_beam_real[k]);
            absolute_imag[2*k+1] <= absolute(stage3_odd_beam_imag[k]);
        end
        out_bin   <= stage3_bin;
        out_first <= stage3_first;
    end

    assign out_valid = stage_valid[4];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            out_parts[38*k +: 19]    = absolute_real[k];
            out_parts[38*k+19 +: 19] = absolute_imag[k];
        end
    end

endmodule
