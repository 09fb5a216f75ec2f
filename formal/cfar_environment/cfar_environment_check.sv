// ============================================================================
// cfar_environment_check.sv  CFAR inputs of the whole block from reset
// ============================================================================

module cfar_environment_check (
    input logic clk_core,
    input logic clk_cfg
);

    localparam int BEAMS = 8;
    localparam int CELLS = 10;
    localparam int STAGES = 10;

    // ------------------------------------------------------------------------
    // Design in functional mode
    // ------------------------------------------------------------------------

    (* anyseq *) wire         rst_core_n;
    (* anyseq *) wire         rst_cfg_n;
    (* anyseq *) wire         spec_valid;
    (* anyseq *) wire         spec_chirp_start;
    (* anyseq *) wire [2:0]   spec_pixel;
    (* anyseq *) wire [5:0]   spec_bin;
    (* anyseq *) wire [255:0] spec_data;
    (* anyseq *) wire         det_ready;
    (* anyseq *) wire         cfg_req;
    (* anyseq *) wire         cfg_write;
    (* anyseq *) wire [3:0]   cfg_addr;
    (* anyseq *) wire [31:0]  cfg_wdata;
    (* anyseq *) wire [8:0]   scan_in;

    linlithgow_bf u_design (
        .det_valid(),
        .det_data (),
        .cfg_ack  (),
        .cfg_rdata(),
        .scan_en  (1'b0),
        .test_mode(1'b0),
        .scan_out (),
        .*
    );

    // The run starts with the core reset asserted
    reg started = 1'b0;

    always @(posedge clk_core) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) assume (!rst_core_n);
    end

    // ------------------------------------------------------------------------
    // Observed signals
    // ------------------------------------------------------------------------

    wire core_reset_n = u_design.core_reset_n;
    wire in_valid     = u_design.magnitude_valid;
    wire sum_load     = u_design.u_cfar_control.sum_load;
    wire compare_load = u_design.u_cfar_control.compare_load;

    // Bins on their way from the read request to the CFAR, one stage a clock
    logic [STAGES-1:0]       stream_valid;
    logic [STAGES-1:0] [8:0] stream_bin;

    always @(*) begin
        stream_valid[0] = u_design.u_frame_reader.read_valid;
        stream_bin[0]   = u_design.u_frame_reader.read_bin;
        stream_valid[1] = u_design.u_frame_reader.request_valid;
        stream_bin[1]   = u_design.u_frame_reader.request_bin;
        stream_valid[2] = u_design.u_frame_reader.pending_valid;
        stream_bin[2]   = u_design.u_frame_reader.pending_bin;
        stream_valid[3] = u_design.capture_valid;
        stream_bin[3]   = u_design.capture_bin;
        stream_valid[4] = u_design.beat_valid;
        stream_bin[4]   = u_design.beat_bin;
        stream_valid[5] = u_design.u_spatial_fft.stage_valid[1];
        stream_bin[5]   = u_design.u_spatial_fft.stage1_bin;
        stream_valid[6] = u_design.u_spatial_fft.stage_valid[2];
        stream_bin[6]   = u_design.u_spatial_fft.stage2_bin;
        stream_valid[7] = u_design.u_spatial_fft.stage_valid[3];
        stream_bin[7]   = u_design.u_spatial_fft.stage3_bin;
        stream_valid[8] = u_design.fft_valid;
        stream_bin[8]   = u_design.fft_bin;
        stream_valid[9] = in_valid;
        stream_bin[9]   = u_design.magnitude_bin;
    end

`ifdef FRAMES_BACK_TO_BACK
    // Frames back to back from the first cycle out of reset, for the
    // bounded run on a reader fault. A frame written and read out is too
    // deep a trace to be found from free inputs within the time limit.
    reg [8:0] stimulus_beat;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stimulus_beat <= 9'd0;
        end else begin
            stimulus_beat <= stimulus_beat + 9'd1;
        end
    end

    always @(*) begin
        if (started) begin
            assume (rst_core_n);
            assume (spec_valid);
            assume (spec_chirp_start == (stimulus_beat == 9'd0));
            assume ({spec_pixel, spec_bin} == stimulus_beat);
            assume (u_design.enable);
        end
    end
`endif

    // Valid bins into the CFAR since the core reset, up to ten
    reg [3:0] filled;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            filled <= 4'd0;
        end else if (in_valid && filled < 4'(CELLS)) begin
            filled <= filled + 4'd1;
        end
    end

    // Previous cycle, without reset
    reg previous_core_reset_n;
    reg previous_sum_load;

    always @(posedge clk_core) begin
        previous_core_reset_n <= core_reset_n;
        previous_sum_load     <= sum_load;
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

`ifdef CHECK_P1
    always @(*) begin
        if (sum_load) sum_after_ten_bins: assert (filled >= 4'(CELLS));
    end
`endif

`ifdef CHECK_P2
    always @(*) begin
        if (started) begin
            if (!core_reset_n || !previous_core_reset_n) begin
                compare_low_after_reset: assert (!compare_load);
            end else begin
                compare_follows_sum: assert (compare_load == previous_sum_load);
            end
        end
    end
`endif

    // Odd entries are selected only while a bin enters
    for (genvar k = 0; k < BEAMS; k++) begin : gen_beam
        wire [4:0]       position = u_design.gen_cfar[k].u_cfar_beam.position;
        wire [CELLS-1:0] select   = u_design.gen_cfar[k].u_cfar_beam.select;

`ifdef CHECK_P3
        always @(*) begin
            if (!in_valid) begin
                even_position: assert (position inside {5'b00000, 5'b00011, 5'b01111, 5'b11110, 5'b11000});
                odd_select_low: assert ((select & 10'b10_1010_1010) == '0);
            end
        end
`endif

`ifdef CHECK_INVARIANTS
        // Johnson states hold an odd number of ones exactly at odd entries,
        // so the parity of the ones is the parity of the entry
        always @(*) begin
            assert (position inside {5'b00000, 5'b00001, 5'b00011, 5'b00111, 5'b01111,
                                     5'b11111, 5'b11110, 5'b11100, 5'b11000, 5'b10000});
            assert (position == u_design.gen_cfar[0].u_cfar_beam.position);
            assert ((^position) == (in_valid && stream_bin[9][0]));
        end
`endif
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

`ifdef CHECK_INVARIANTS
    // A frame completes only outside a readout, and the readout counts
    // bins 1 to 511 after the frame_done cycle
    always @(*) begin
        assert (!(u_design.frame_done && u_design.u_frame_reader.reading));
        if (u_design.frame_done) assert (!u_design.u_spectra_writer.in_frame);
        if (!u_design.u_spectra_writer.in_frame) assert (u_design.u_spectra_writer.beat_count == 9'd0);
        if (u_design.u_frame_reader.reading) begin
            assert (u_design.u_frame_reader.bin_count != 9'd0);
            assert (u_design.u_spectra_writer.beat_count <= u_design.u_frame_reader.bin_count);
        end else begin
            assert (u_design.u_frame_reader.bin_count == 9'd0);
        end
    end

    // Neighbouring stages hold consecutive bins, a run of valid bins starts
    // with bin 0 and ends with bin 511
    always @(*) begin
        for (int i = 0; i + 1 < STAGES; i++) begin
            if (stream_valid[i] && stream_valid[i + 1]) assert (stream_bin[i] == stream_bin[i + 1] + 9'd1);
            if (stream_valid[i] && !stream_valid[i + 1]) assert (stream_bin[i] == 9'd0);
            if (!stream_valid[i] && stream_valid[i + 1]) assert (stream_bin[i + 1] == 9'd511);
        end
        if (in_valid) assert (filled >= 4'(CELLS) || (stream_bin[9] < 9'(CELLS) && filled >= 4'(stream_bin[9])));
    end
`endif

endmodule
