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
    output logic [319:0] out_beams
);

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

    logic signed [15:0] x_real [8];
    logic signed [15:0] x_imag [8];

    always_comb begin
        for (int n = 0; n < 8; n++) begin
            x_real[n] = in_pixels[32*n +: 16];
            x_imag[n] = in_pixels[32*n+16 +: 16];
        end
    end

    // Twiddle sums of lanes 1 and 3
    logic signed [17:0] twiddle_plus_a  [4];
    logic signed [17:0] twiddle_plus_b  [4];
    logic signed [17:0] twiddle_minus_c [4];
    logic signed [17:0] twiddle_minus_d [4];
    logic signed [17:0] twiddle         [4];

    always_comb begin
        twiddle_plus_a[0]  = 18'(x_real[1]);
        twiddle_plus_b[0]  = 18'(x_imag[1]);
        twiddle_minus_c[0] = 18'(x_real[5]);
        twiddle_minus_d[0] = 18'(x_imag[5]);
        twiddle_plus_a[1]  = 18'(x_imag[1]);
        twiddle_plus_b[1]  = 18'(x_real[5]);
        twiddle_minus_c[1] = 18'(x_imag[5]);
        twiddle_minus_d[1] = 18'(x_real[1]);
        twiddle_plus_a[2]  = 18'(x_imag[3]);
        twiddle_plus_b[2]  = 18'(x_real[7]);
        twiddle_minus_c[2] = 18'(x_imag[7]);
        twiddle_minus_d[2] = 18'(x_real[3]);
        twiddle_plus_a[3]  = 18'(x_real[7]);
        twiddle_plus_b[3]  = 18'(x_imag[7]);
        twiddle_minus_c[3] = 18'(x_real[3]);
        twiddle_minus_d[3] = 18'(x_imag[3]);
    end

    for (genvar t = 0; t < 4; t++) begin : gen_twiddle
        four_operand_sum #(.WIDTH(18)) u_sum (
            .a       (twiddle_plus_a[t]),
            .b       (twiddle_plus_b[t]),
            .c       (twiddle_minus_c[t]),
            .d       (twiddle_minus_d[t]),
            .subtract(1'b1),
            .sum     (twiddle[t])
        );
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
        stage1_odd0_real     <= 17'(x_real[0]) - 17'(x_real[4]);
        stage1_odd0_imag     <= 17'(x_imag[0]) - 17'(x_imag[4]);
        stage1_twiddle1_real <= twiddle[0];
        stage1_twiddle1_imag <= twiddle[1];
        stage1_odd2_real     <= 17'(x_imag[2]) - 17'(x_imag[6]);
        stage1_odd2_imag     <= 17'(x_real[6]) - 17'(x_real[2]);
        stage1_twiddle3_real <= twiddle[2];
        stage1_twiddle3_imag <= twiddle[3];
        stage1_bin           <= in_bin;
        stage1_first         <= in_first;
    end

    // ------------------------------------------------------------------------
    // Stage 2  twiddle products
    // ------------------------------------------------------------------------

    logic signed [16:0] stage2_sum_real [4];
    logic signed [16:0] stage2_sum_imag [4];
    logic signed [16:0] stage2_odd0_real;
    logic signed [16:0] stage2_odd0_imag;
    logic signed [17:0] stage2_odd1_real;
    logic signed [17:0] stage2_odd1_imag;
    logic signed [16:0] stage2_odd2_real;
    logic signed [16:0] stage2_odd2_imag;
    logic signed [17:0] stage2_odd3_real;
    logic signed [17:0] stage2_odd3_imag;
    logic [8:0]         stage2_bin;
    logic               stage2_first;

    // Products with 23170 / 2^15, rounded to nearest
    //
    // The six shifted copies of each value are compressed in three rows of
    // carry-save adders to two, and added once. The rounding constant 2^14
    // stands as 2^13 + 2^12 + 2^11 in the empty low places of the copy
    // shifted by 14 and 2^11 in those of the copy shifted by 12.
    logic signed [17:0] product_input [4];
    logic signed [17:0] product       [4];

    assign product_input[0] = stage1_twiddle1_real;
    assign product_input[1] = stage1_twiddle1_imag;
    assign product_input[2] = stage1_twiddle3_real;
    assign product_input[3] = stage1_twiddle3_imag;

    for (genvar t = 0; t < 4; t++) begin : gen_product
        logic [32:0] value;
        logic [32:0] shifted [6];
        logic [32:0] row_a     [4];
        logic [32:0] row_b     [4];
        logic [32:0] row_c     [4];
        logic [32:0] row_sum   [4];
        logic [32:0] row_carry [4];
        logic [32:0] total;

        assign value      = 33'(product_input[t]);
        assign shifted[0] = value << 1;
        assign shifted[1] = value << 7;
        assign shifted[2] = value << 9;
        assign shifted[3] = value << 11;
        assign shifted[4] = (value << 12) | 33'h800;
        assign shifted[5] = (value << 14) | 33'h3800;

        assign row_a[0] = shifted[0];
        assign row_b[0] = shifted[1];
        assign row_c[0] = shifted[2];
        assign row_a[1] = shifted[3];
        assign row_b[1] = shifted[4];
        assign row_c[1] = shifted[5];
        assign row_a[2] = row_sum[0];
        assign row_b[2] = row_carry[0];
        assign row_c[2] = row_sum[1];
        assign row_a[3] = row_sum[2];
        assign row_b[3] = row_carry[2];
        assign row_c[3] = row_carry[1];

        for (genvar r = 0; r < 4; r++) begin : gen_row
            carry_save_adder #(.WIDTH(33)) u_row (
                .a       (row_a[r]),
                .b       (row_b[r]),
                .c       (row_c[r]),
                .carry_in(1'b0),
                .sum     (row_sum[r]),
                .carry   (row_carry[r])
            );
        end

        assign total      = row_sum[3] + row_carry[3];
        assign product[t] = total[32:15];
    end

    always_ff @(posedge stage_clk[2]) begin
        stage2_sum_real  <= stage1_sum_real;
        stage2_sum_imag  <= stage1_sum_imag;
        stage2_odd0_real <= stage1_odd0_real;
        stage2_odd0_imag <= stage1_odd0_imag;
        stage2_odd1_real <= product[0];
        stage2_odd1_imag <= product[1];
        stage2_odd2_real <= stage1_odd2_real;
        stage2_odd2_imag <= stage1_odd2_imag;
        stage2_odd3_real <= product[2];
        stage2_odd3_imag <= product[3];
        stage2_bin       <= stage1_bin;
        stage2_first     <= stage1_first;
    end

    // ------------------------------------------------------------------------
    // Stage 3  odd beam butterflies
    // ------------------------------------------------------------------------

    logic signed [16:0] stage3_sum_real [4];
    logic signed [16:0] stage3_sum_imag [4];
    logic signed [17:0] stage3_odd_sum0_real;
    logic signed [17:0] stage3_odd_sum0_imag;
    logic signed [18:0] stage3_odd_sum1_real;
    logic signed [18:0] stage3_odd_sum1_imag;
    logic signed [17:0] stage3_odd_difference0_real;
    logic signed [17:0] stage3_odd_difference0_imag;
    logic signed [18:0] stage3_odd_difference1_real;
    logic signed [18:0] stage3_odd_difference1_imag;
    logic [8:0]         stage3_bin;
    logic               stage3_first;

    always_ff @(posedge stage_clk[3]) begin
        stage3_sum_real             <= stage2_sum_real;
        stage3_sum_imag             <= stage2_sum_imag;
        stage3_odd_sum0_real        <= 18'(stage2_odd0_real) + 18'(stage2_odd2_real);
        stage3_odd_sum0_imag        <= 18'(stage2_odd0_imag) + 18'(stage2_odd2_imag);
        stage3_odd_sum1_real        <= 19'(stage2_odd1_real) + 19'(stage2_odd3_real);
        stage3_odd_sum1_imag        <= 19'(stage2_odd1_imag) + 19'(stage2_odd3_imag);
        stage3_odd_difference0_real <= 18'(stage2_odd0_real) - 18'(stage2_odd2_real);
        stage3_odd_difference0_imag <= 18'(stage2_odd0_imag) - 18'(stage2_odd2_imag);
        stage3_odd_difference1_real <= 19'(stage2_odd1_imag) - 19'(stage2_odd3_imag);
        stage3_odd_difference1_imag <= 19'(stage2_odd3_real) - 19'(stage2_odd1_real);
        stage3_bin                  <= stage2_bin;
        stage3_first                <= stage2_first;
    end

    // ------------------------------------------------------------------------
    // Stage 4  beams
    // ------------------------------------------------------------------------

    // Even beams from the delayed lane sums, beam 0 adding all four and the
    // others subtracting the last two
    logic signed [19:0] even_a     [8];
    logic signed [19:0] even_b     [8];
    logic signed [19:0] even_c     [8];
    logic signed [19:0] even_d     [8];
    logic signed [19:0] even_beam  [8];

    always_comb begin
        even_a[0] = 20'(stage3_sum_real[0]);
        even_b[0] = 20'(stage3_sum_real[2]);
        even_c[0] = 20'(stage3_sum_real[1]);
        even_d[0] = 20'(stage3_sum_real[3]);
        even_a[1] = 20'(stage3_sum_imag[0]);
        even_b[1] = 20'(stage3_sum_imag[2]);
        even_c[1] = 20'(stage3_sum_imag[1]);
        even_d[1] = 20'(stage3_sum_imag[3]);
        even_a[2] = 20'(stage3_sum_real[0]);
        even_b[2] = 20'(stage3_sum_real[2]);
        even_c[2] = 20'(stage3_sum_real[1]);
        even_d[2] = 20'(stage3_sum_real[3]);
        even_a[3] = 20'(stage3_sum_imag[0]);
        even_b[3] = 20'(stage3_sum_imag[2]);
        even_c[3] = 20'(stage3_sum_imag[1]);
        even_d[3] = 20'(stage3_sum_imag[3]);
        even_a[4] = 20'(stage3_sum_real[0]);
        even_b[4] = 20'(stage3_sum_imag[1]);
        even_c[4] = 20'(stage3_sum_real[2]);
        even_d[4] = 20'(stage3_sum_imag[3]);
        even_a[5] = 20'(stage3_sum_imag[0]);
        even_b[5] = 20'(stage3_sum_real[3]);
        even_c[5] = 20'(stage3_sum_imag[2]);
        even_d[5] = 20'(stage3_sum_real[1]);
        even_a[6] = 20'(stage3_sum_real[0]);
        even_b[6] = 20'(stage3_sum_imag[3]);
        even_c[6] = 20'(stage3_sum_real[2]);
        even_d[6] = 20'(stage3_sum_imag[1]);
        even_a[7] = 20'(stage3_sum_imag[0]);
        even_b[7] = 20'(stage3_sum_real[1]);
        even_c[7] = 20'(stage3_sum_imag[2]);
        even_d[7] = 20'(stage3_sum_real[3]);
    end

    for (genvar e = 0; e < 8; e++) begin : gen_even
        four_operand_sum #(.WIDTH(20)) u_sum (
            .a       (even_a[e]),
            .b       (even_b[e]),
            .c       (even_c[e]),
            .d       (even_d[e]),
            .subtract(e >= 2),
            .sum     (even_beam[e])
        );
    end

    logic signed [19:0] beam_real [8];
    logic signed [19:0] beam_imag [8];

    always_ff @(posedge stage_clk[4]) begin
        beam_real[0] <= even_beam[0];
        beam_imag[0] <= even_beam[1];
        beam_real[4] <= even_beam[2];
        beam_imag[4] <= even_beam[3];
        beam_real[2] <= even_beam[4];
        beam_imag[2] <= even_beam[5];
        beam_real[6] <= even_beam[6];
        beam_imag[6] <= even_beam[7];
        beam_real[1] <= 20'(stage3_odd_sum0_real) + 20'(stage3_odd_sum1_real);
        beam_imag[1] <= 20'(stage3_odd_sum0_imag) + 20'(stage3_odd_sum1_imag);
        beam_real[5] <= 20'(stage3_odd_sum0_real) - 20'(stage3_odd_sum1_real);
        beam_imag[5] <= 20'(stage3_odd_sum0_imag) - 20'(stage3_odd_sum1_imag);
        beam_real[3] <= 20'(stage3_odd_difference0_real) + 20'(stage3_odd_difference1_real);
        beam_imag[3] <= 20'(stage3_odd_difference0_imag) + 20'(stage3_odd_difference1_imag);
        beam_real[7] <= 20'(stage3_odd_difference0_real) - 20'(stage3_odd_difference1_real);
        beam_imag[7] <= 20'(stage3_odd_difference0_imag) - 20'(stage3_odd_difference1_imag);
        out_bin      <= stage3_bin;
        out_first    <= stage3_first;
    end

    assign out_valid = stage_valid[4];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            out_beams[40*k +: 20]    = beam_real[k];
            out_beams[40*k+20 +: 20] = beam_imag[k];
        end
    end

endmodule
