// ============================================================================
// datapath_release_check.sv  Spatial FFT and magnitude against release 2.0.1
// ============================================================================

module datapath_release_check (
    input logic clk
);

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------

    (* anyseq *) wire         rst_n;
    (* anyseq *) wire         in_valid;
    (* anyseq *) wire [8:0]   in_bin;
    (* anyseq *) wire         in_first;
    (* anyseq *) wire [255:0] in_pixels;
    (* anyseq *) wire [8:0]   other_bin;
    (* anyseq *) wire         other_first;
    (* anyseq *) wire [255:0] other_pixels;

    wire scan_en = 1'b0;

    // The released pair sees the same beat only while it is valid, because
    // the reader pair's proof gives the beat fields only from their first
    // load on
    wire [8:0]   released_bin    = in_valid ? in_bin : other_bin;
    wire         released_first  = in_valid ? in_first : other_first;
    wire [255:0] released_pixels = in_valid ? in_pixels : other_pixels;

    // The run starts with the core reset asserted
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) assume (!rst_n);
    end

    // ------------------------------------------------------------------------
    // Released and changed pair
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic         valid;
        logic [8:0]   bin;
        logic         first;
        logic [151:0] magnitudes;
    } pair_outputs_t;

    pair_outputs_t released;
    pair_outputs_t changed;

    logic         released_fft_valid;
    logic [8:0]   released_fft_bin;
    logic         released_fft_first;
    logic [319:0] released_beams;
    logic         fft_valid;
    logic [8:0]   fft_bin;
    logic         fft_first;
    logic [303:0] fft_parts;

    spatial_fft_released u_released_fft (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (in_valid),
        .in_bin   (released_bin),
        .in_first (released_first),
        .in_pixels(released_pixels),
        .out_valid(released_fft_valid),
        .out_bin  (released_fft_bin),
        .out_first(released_fft_first),
        .out_beams(released_beams)
    );

    magnitude_released u_released_magnitude (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (released_fft_valid),
        .in_bin        (released_fft_bin),
        .in_first      (released_fft_first),
        .in_beams      (released_beams),
        .out_valid     (released.valid),
        .out_bin       (released.bin),
        .out_first     (released.first),
        .out_magnitudes(released.magnitudes)
    );

    spatial_fft u_changed_fft (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (in_valid),
        .in_bin   (in_bin),
        .in_first (in_first),
        .in_pixels(in_pixels),
        .out_valid(fft_valid),
        .out_bin  (fft_bin),
        .out_first(fft_first),
        .out_parts(fft_parts)
    );

    magnitude u_changed_magnitude (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (fft_valid),
        .in_bin        (fft_bin),
        .in_first      (fft_first),
        .in_parts      (fft_parts),
        .out_valid     (changed.valid),
        .out_bin       (changed.bin),
        .out_first     (changed.first),
        .out_magnitudes(changed.magnitudes)
    );

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------

    // Stage 1 is the same code in both releases. Its registers power up with
    // the same value in both pairs, which loses nothing because stage 2 reads
    // them only while stage 1 is valid, after a load. Part stage1 proves them
    // equal in every cycle and the other parts assume it, so the solver can
    // replace each register by its twin and share the 1/sqrt(2) products of
    // stage 2. With the registers equal only under stage 1 valid, those
    // products were still open after 10 minutes.
    wire stage1_equal = u_changed_fft.stage1_bin == u_released_fft.stage1_bin &&
                          u_changed_fft.stage1_first == u_released_fft.stage1_first &&
                          u_changed_fft.stage1_sum_real[0] == u_released_fft.stage1_sum_real[0] &&
                          u_changed_fft.stage1_sum_real[1] == u_released_fft.stage1_sum_real[1] &&
                          u_changed_fft.stage1_sum_real[2] == u_released_fft.stage1_sum_real[2] &&
                          u_changed_fft.stage1_sum_real[3] == u_released_fft.stage1_sum_real[3] &&
                          u_changed_fft.stage1_sum_imag[0] == u_released_fft.stage1_sum_imag[0] &&
                          u_changed_fft.stage1_sum_imag[1] == u_released_fft.stage1_sum_imag[1] &&
                          u_changed_fft.stage1_sum_imag[2] == u_released_fft.stage1_sum_imag[2] &&
                          u_changed_fft.stage1_sum_imag[3] == u_released_fft.stage1_sum_imag[3] &&
                          u_changed_fft.stage1_odd0_real == u_released_fft.stage1_odd0_real &&
                          u_changed_fft.stage1_odd0_imag == u_released_fft.stage1_odd0_imag &&
                          u_changed_fft.stage1_odd2_real == u_released_fft.stage1_odd2_real &&
                          u_changed_fft.stage1_odd2_imag == u_released_fft.stage1_odd2_imag &&
                          u_changed_fft.stage1_twiddle1_real == u_released_fft.stage1_twiddle1_real &&
                          u_changed_fft.stage1_twiddle1_imag == u_released_fft.stage1_twiddle1_imag &&
                          u_changed_fft.stage1_twiddle3_real == u_released_fft.stage1_twiddle3_real &&
                          u_changed_fft.stage1_twiddle3_imag == u_released_fft.stage1_twiddle3_imag;

    always @(*) begin
        if (!started) assume (stage1_equal);
`ifdef CHECK_STAGE1
        stage1_registers_equal: assert (stage1_equal);
        stage_valid_equal: assert (u_changed_fft.stage_valid == u_released_fft.stage_valid);
`else
        assume (stage1_equal);
        assume (u_changed_fft.stage_valid == u_released_fft.stage_valid);
`endif
    end

    // ------------------------------------------------------------------------
    // Stages 2 to 4
    // ------------------------------------------------------------------------

    // Each stage register of the changed FFT holds what the released FFT
    // computes from its own registers of the same stage, so the induction
    // closes in one step. Registers without reset are related only while
    // their stage is valid.
`ifdef CHECK_STAGES
    function automatic logic [18:0] absolute(input logic signed [19:0] value);
        return value[19] ? 19'(-value) : value[18:0];
    endfunction

    always @(*) begin
        // Released lane sums and odd butterflies one adder level on
        if (u_released_fft.stage_valid[2]) begin
            stage2_bin_equal: assert (u_changed_fft.stage2_bin == u_released_fft.stage2_bin);
            stage2_first_equal: assert (u_changed_fft.stage2_first == u_released_fft.stage2_first);
            for (int n = 0; n < 2; n++) begin
                assert (u_changed_fft.stage2_even_sum_real[n] ==
                        18'(u_released_fft.stage2_sum_real[n]) + 18'(u_released_fft.stage2_sum_real[n+2]));
                assert (u_changed_fft.stage2_even_sum_imag[n] ==
                        18'(u_released_fft.stage2_sum_imag[n]) + 18'(u_released_fft.stage2_sum_imag[n+2]));
            end
            stage2_even_difference0_real_equal: assert (u_changed_fft.stage2_even_difference_real[0] ==
                18'(u_released_fft.stage2_sum_real[0]) - 18'(u_released_fft.stage2_sum_real[2]));
            stage2_even_difference0_imag_equal: assert (u_changed_fft.stage2_even_difference_imag[0] ==
                18'(u_released_fft.stage2_sum_imag[0]) - 18'(u_released_fft.stage2_sum_imag[2]));
            stage2_even_difference1_real_equal: assert (u_changed_fft.stage2_even_difference_real[1] ==
                18'(u_released_fft.stage2_sum_imag[1]) - 18'(u_released_fft.stage2_sum_imag[3]));
            stage2_even_difference1_imag_equal: assert (u_changed_fft.stage2_even_difference_imag[1] ==
                18'(u_released_fft.stage2_sum_real[3]) - 18'(u_released_fft.stage2_sum_real[1]));
            stage2_odd_sum0_real_equal: assert (u_changed_fft.stage2_odd_sum0_real ==
                18'(u_released_fft.stage2_odd0_real) + 18'(u_released_fft.stage2_odd2_real));
            stage2_odd_sum0_imag_equal: assert (u_changed_fft.stage2_odd_sum0_imag ==
                18'(u_released_fft.stage2_odd0_imag) + 18'(u_released_fft.stage2_odd2_imag));
            stage2_odd_sum1_real_equal: assert (u_changed_fft.stage2_odd_sum1_real ==
                19'(u_released_fft.stage2_odd1_real) + 19'(u_released_fft.stage2_odd3_real));
            stage2_odd_sum1_imag_equal: assert (u_changed_fft.stage2_odd_sum1_imag ==
                19'(u_released_fft.stage2_odd1_imag) + 19'(u_released_fft.stage2_odd3_imag));
            stage2_odd_difference0_real_equal: assert (u_changed_fft.stage2_odd_difference0_real ==
                18'(u_released_fft.stage2_odd0_real) - 18'(u_released_fft.stage2_odd2_real));
            stage2_odd_difference0_imag_equal: assert (u_changed_fft.stage2_odd_difference0_imag ==
                18'(u_released_fft.stage2_odd0_imag) - 18'(u_released_fft.stage2_odd2_imag));
            stage2_odd_difference1_real_equal: assert (u_changed_fft.stage2_odd_difference1_real ==
                19'(u_released_fft.stage2_odd1_imag) - 19'(u_released_fft.stage2_odd3_imag));
            stage2_odd_difference1_imag_equal: assert (u_changed_fft.stage2_odd_difference1_imag ==
                19'(u_released_fft.stage2_odd3_real) - 19'(u_released_fft.stage2_odd1_real));
        end

        // Beams that the released stage 4 loads next
        if (u_released_fft.stage_valid[3]) begin
            stage3_bin_equal: assert (u_changed_fft.stage3_bin == u_released_fft.stage3_bin);
            stage3_first_equal: assert (u_changed_fft.stage3_first == u_released_fft.stage3_first);
            beam0_real_equal: assert (u_changed_fft.stage3_even_beam_real[0] ==
                20'(u_released_fft.even_sum0_real) + 20'(u_released_fft.even_sum1_real));
            beam0_imag_equal: assert (u_changed_fft.stage3_even_beam_imag[0] ==
                20'(u_released_fft.even_sum0_imag) + 20'(u_released_fft.even_sum1_imag));
            beam4_real_equal: assert (u_changed_fft.stage3_even_beam_real[2] ==
                20'(u_released_fft.even_sum0_real) - 20'(u_released_fft.even_sum1_real));
            beam4_imag_equal: assert (u_changed_fft.stage3_even_beam_imag[2] ==
                20'(u_released_fft.even_sum0_imag) - 20'(u_released_fft.even_sum1_imag));
            beam2_real_equal: assert (u_changed_fft.stage3_even_beam_real[1] ==
                20'(u_released_fft.even_difference0_real) + 20'(u_released_fft.even_difference1_real));
            beam2_imag_equal: assert (u_changed_fft.stage3_even_beam_imag[1] ==
                20'(u_released_fft.even_difference0_imag) + 20'(u_released_fft.even_difference1_imag));
            beam6_real_equal: assert (u_changed_fft.stage3_even_beam_real[3] ==
                20'(u_released_fft.even_difference0_real) - 20'(u_released_fft.even_difference1_real));
            beam6_imag_equal: assert (u_changed_fft.stage3_even_beam_imag[3] ==
                20'(u_released_fft.even_difference0_imag) - 20'(u_released_fft.even_difference1_imag));
            beam1_real_equal: assert (u_changed_fft.stage3_odd_beam_real[0] ==
                20'(u_released_fft.stage3_odd_sum0_real) + 20'(u_released_fft.stage3_odd_sum1_real));
            beam1_imag_equal: assert (u_changed_fft.stage3_odd_beam_imag[0] ==
                20'(u_released_fft.stage3_odd_sum0_imag) + 20'(u_released_fft.stage3_odd_sum1_imag));
            beam5_real_equal: assert (u_changed_fft.stage3_odd_beam_real[2] ==
                20'(u_released_fft.stage3_odd_sum0_real) - 20'(u_released_fft.stage3_odd_sum1_real));
            beam5_imag_equal: assert (u_changed_fft.stage3_odd_beam_imag[2] ==
                20'(u_released_fft.stage3_odd_sum0_imag) - 20'(u_released_fft.stage3_odd_sum1_imag));
            beam3_real_equal: assert (u_changed_fft.stage3_odd_beam_real[1] ==
                20'(u_released_fft.stage3_odd_difference0_real) + 20'(u_released_fft.stage3_odd_difference1_real));
            beam3_imag_equal: assert (u_changed_fft.stage3_odd_beam_imag[1] ==
                20'(u_released_fft.stage3_odd_difference0_imag) + 20'(u_released_fft.stage3_odd_difference1_imag));
            beam7_real_equal: assert (u_changed_fft.stage3_odd_beam_real[3] ==
                20'(u_released_fft.stage3_odd_difference0_real) - 20'(u_released_fft.stage3_odd_difference1_real));
            beam7_imag_equal: assert (u_changed_fft.stage3_odd_beam_imag[3] ==
                20'(u_released_fft.stage3_odd_difference0_imag) - 20'(u_released_fft.stage3_odd_difference1_imag));
        end

        // Absolute values of the released beams
        if (u_released_fft.stage_valid[4]) begin
            stage4_bin_equal: assert (fft_bin == released_fft_bin);
            stage4_first_equal: assert (fft_first == released_fft_first);
            for (int k = 0; k < 8; k++) begin
                assert (fft_parts[38*k +: 19] == absolute(released_beams[40*k +: 20]));
                assert (fft_parts[38*k+19 +: 19] == absolute(released_beams[40*k+20 +: 20]));
            end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Outputs against release 2.0.1
    // ------------------------------------------------------------------------

    // The output registers have no reset, so bin, first flag and magnitudes
    // are compared from their first load on, in every cycle after that,
    // resets included. Every cycle with out_valid high comes after it.
`ifndef CHECK_STAGE1
    reg loaded = 1'b0;

    always @(posedge clk) begin
        loaded <= loaded | released_fft_valid;
    end

    always @(*) begin
        valid_equal: assert (changed.valid == released.valid);
        if (loaded) begin
            bin_equal: assert (changed.bin == released.bin);
            first_equal: assert (changed.first == released.first);
            magnitudes_equal: assert (changed.magnitudes == released.magnitudes);
        end
    end
`endif

endmodule
