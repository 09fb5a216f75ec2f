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
    input  logic [319:0] in_beams,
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

    // Each beam gives L + 3S/8 as (8L + 3S) / 8 for both choices of the
    // larger part, each with one carry-propagate adder, and the comparison
    // of the parts only selects. The sum keeps the low places, because their
    // carries reach the result.
    logic [18:0] beam_magnitude [8];

    for (genvar k = 0; k < 8; k++) begin : gen_beam

        // Absolute values as part + increment
        //
        // The increment waits for the sums below. A part of -2^19 takes no
        // increment and gives 0, as a 19-bit negation does.
        logic [19:0] beam_real;
        logic [19:0] beam_imag;
        logic        increment_real;
        logic        increment_imag;
        logic [18:0] part_real;
        logic [18:0] part_imag;

        assign beam_real      = in_beams[40*k +: 20];
        assign beam_imag      = in_beams[40*k+20 +: 20];
        assign increment_real = beam_real[19] & |beam_real[18:0];
        assign increment_imag = beam_imag[19] & |beam_imag[18:0];
        assign part_real      = beam_real[18:0] ^ {19{increment_real}};
        assign part_imag      = beam_imag[18:0] ^ {19{increment_imag}};

        // Larger part
        //
        // The carry out is set where |Q| - |I| >= increment_imag. Equal
        // parts give equal candidates, so > and >= may both decide.
        logic [19:0] compare_sum;
        logic        imag_larger;

        assign compare_sum = {1'b0, part_imag} + {1'b0, ~part_real} + 20'(!increment_real);
        assign imag_larger = compare_sum[19];

        // Candidates 8|I| + 3|Q| and 8|Q| + 3|I|
        //
        // 8L is {part, increment x3} + increment, 4S is {part, increment x2}
        // + increment, and -S is {111, ~part} + !increment. The two
        // increments of S add to one and the increment of L takes the free
        // place of the carries.
        logic [21:0] larger_term  [2];
        logic [21:0] smaller_term [2];
        logic [21:0] minus_term   [2];
        logic [21:0] row_sum      [2];
        logic [21:0] row_carry    [2];
        logic [21:0] candidate    [2];
        logic        larger_increment [2];

        assign larger_term[0]      = {part_real, {3{increment_real}}};
        assign smaller_term[0]     = {1'b0, part_imag, {2{increment_imag}}};
        assign minus_term[0]       = {3'b111, ~part_imag};
        assign larger_increment[0] = increment_real;

        assign larger_term[1]      = {part_imag, {3{increment_imag}}};
        assign smaller_term[1]     = {1'b0, part_real, {2{increment_real}}};
        assign minus_term[1]       = {3'b111, ~part_real};
        assign larger_increment[1] = increment_imag;

        for (genvar c = 0; c < 2; c++) begin : gen_candidate
            carry_save_adder #(.WIDTH(22)) u_row (
                .a       (larger_term[c]),
                .b       (smaller_term[c]),
                .c       (minus_term[c]),
                .carry_in(larger_increment[c]),
                .sum     (row_sum[c]),
                .carry   (row_carry[c])
            );

            assign candidate[c] = row_sum[c] + row_carry[c] + 22'd1;
        end

        assign beam_magnitude[k] = imag_larger ? candidate[1][21:3] : candidate[0][21:3];
    end

    always_ff @(posedge stage_clk) begin
        for (int k = 0; k < 8; k++) begin
            out_magnitudes[19*k +: 19] <= beam_magnitude[k];
        end
        out_bin   <= in_bin;
        out_first <= in_first;
    end

endmodule
