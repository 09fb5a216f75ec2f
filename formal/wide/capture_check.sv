// ============================================================================
// capture_check.sv  Wide corner-turn buffer against a plain memory
// ============================================================================

module capture_check (
    input  logic         clk,
    input  logic         spec_valid,
    input  logic         spec_chirp_start,
    input  logic [2:0]   spec_pixel,
    input  logic [5:0]   spec_bin,
    input  logic [255:0] spec_data,
    input  logic         enable
);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    logic       rst_n;
    logic [2:0] watched_pixel;
    logic [8:0] watched_bin;
    logic       scan_en;

    wide_formal_environment u_environment (.*);

    assign scan_en = 1'b0;

    // Bin b of pixel p is in pair k = b/2, kept in bank (p + k) mod 8 at
    // address 32p + k/8, on the word bits of parity b mod 2
    logic [7:0] watched_pair;
    logic [7:0] watched_address;
    logic [2:0] watched_bank;
    logic       watched_odd;

    assign watched_pair = watched_bin[8:1];
    assign watched_address = {watched_pixel, watched_pair[7:3]};
    assign watched_bank = watched_pixel + watched_pair[2:0];
    assign watched_odd = watched_bin[0];

    // ------------------------------------------------------------------------
    // Design under check
    // ------------------------------------------------------------------------

    logic         write_valid;
    logic         write_set;
    logic [2:0]   write_pixel;
    logic [8:0]   write_address;
    logic [255:0] write_data;
    logic         frame_done;
    logic         frame_set;
    logic [10:0]  frame_tag;
    logic         frame_drop;

    spectra_writer u_spectra_writer (.*);

    logic         read_valid;
    logic         read_set;
    logic [8:0]   read_bin;
    logic         capture_valid;
    logic         capture_set;
    logic [8:0]   capture_bin;
    logic         capture_first;
    logic [7:0]   capture_rotation;

    wide_frame_reader u_frame_reader (
        .cfar_scale              ('0),
        .magnitude_threshold     ('0),
        .noise_floor             ('0),
        .busy                    (),
        .held_tag                (),
        .held_scale              (),
        .held_magnitude_threshold(),
        .held_noise_floor        (),
        .*
    );

    logic [255:0] capture_a;
    logic [255:0] capture_b;

    wide_bank_array u_banks (
        .macro_write   (),
        .macro_read    (),
        .macro_address (),
        .macro_data_in (),
        .macro_data_out(),
        .*
    );

    logic         beat_valid;
    logic [8:0]   beat_bin;
    logic         beat_first;
    logic [255:0] beat_pixels;

    read_rotator u_read_rotator (.*);

    // Every macro keeps the watched address. Only the half of its word that
    // holds the watched bin is compared.
    logic [7:0][1:0][63:0] kept_word;
    logic [1:0][31:0]      kept_bin;

    for (genvar m = 0; m < 8; m++) begin : gen_kept
        always_comb begin
            assume (u_banks.gen_bank[m].u_bank_pair.u_sram_a.u_macro.watched_address == watched_address);
            assume (u_banks.gen_bank[m].u_bank_pair.u_sram_b.u_macro.watched_address == watched_address);
        end

        assign kept_word[m][0] = u_banks.gen_bank[m].u_bank_pair.u_sram_a.u_macro.watched_word;
        assign kept_word[m][1] = u_banks.gen_bank[m].u_bank_pair.u_sram_b.u_macro.watched_word;
    end

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 32; i++) begin
                kept_bin[s][i] = kept_word[watched_bank][s][2*i + 32'(watched_odd)];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference memory
    // ------------------------------------------------------------------------

    logic         seen_valid;
    logic         seen_chirp_start;
    logic [8:0]   seen_position;
    logic [255:0] seen_data;
    logic         model_in_frame;
    logic [8:0]   model_count;
    logic [10:0]  model_chirps;
    logic [10:0]  model_tag;
    logic         model_set;
    logic         model_start;
    logic         model_accept;
    logic         model_complete;
    logic         model_drop;

    frame_model u_model (.*);

    // The watched cell of each set, written at the SRAM's own edge
    logic             pending_write;
    logic             pending_set;
    logic [8:0]       pending_position;
    logic [31:0]      pending_word;
    logic [1:0][31:0] memory;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_write <= 1'b0;
        end else begin
            pending_write <= model_accept;
        end
        pending_set <= model_set;
        pending_position <= seen_position;
        pending_word <= seen_data[32*watched_bin[2:0] +: 32];
        if (rst_n && pending_write && (pending_position == {watched_pixel, watched_bin[8:3]})) begin
            memory[pending_set] <= pending_word;
        end
    end

    // ------------------------------------------------------------------------
    // Reference readout
    // ------------------------------------------------------------------------

    // A completed frame is followed through its readout, one tracker per
    // set. Age a requests bin a, bin b is captured at age b + 3 and leaves
    // the read rotator at age b + 4.
    localparam logic [9:0] LAST_AGE = 10'd515;

    logic [1:0]      tracking;
    logic [1:0][9:0] age;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tracking <= 2'b00;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (tracking[s]) begin
                    age[s] <= age[s] + 10'd1;
                    if (age[s] == LAST_AGE) begin
                        tracking[s] <= 1'b0;
                    end
                end
            end
            if (model_complete) begin
                tracking[model_set] <= 1'b1;
                age[model_set] <= 10'd0;
            end
        end
    end

    logic [1:0] expect_read;
    logic [1:0] expect_capture;
    logic [1:0] expect_beat;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            expect_read[s] = tracking[s] && (age[s] <= 10'd511);
            expect_capture[s] = tracking[s] && (age[s] >= 10'd3) && (age[s] <= 10'd514);
            expect_beat[s] = tracking[s] && (age[s] >= 10'd4);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [255:0] captured;

    assign captured = capture_set ? capture_b : capture_a;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(expect_capture[0] && expect_capture[1]));
            assert (capture_valid == (expect_capture != 2'b00));
            for (int s = 0; s < 2; s++) begin
                if (expect_capture[s]) begin
                    assert (capture_set == 1'(s));
                    assert (capture_bin == 9'(age[s] - 10'd3));
                    if (9'(age[s] - 10'd3) == watched_bin) begin
                        assert (captured[32*watched_bank +: 32] == memory[s]);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(expect_beat[0] && expect_beat[1]));
            assert (beat_valid == (expect_beat != 2'b00));
            for (int s = 0; s < 2; s++) begin
                if (expect_beat[s]) begin
                    assert (beat_bin == 9'(age[s] - 10'd4));
                    if (9'(age[s] - 10'd4) == watched_bin) begin
                        assert (beat_pixels[32*watched_pixel +: 32] == memory[s]);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // The macros hold the reference cell. Both start with the same
    // unknown contents, which is stated while the reset is asserted.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (kept_bin[0] == memory[0]);
            assert (kept_bin[1] == memory[1]);
        end else begin
            assume (kept_bin[0] == memory[0]);
            assume (kept_bin[1] == memory[1]);
        end
    end

    // Writer state equals the reference
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (u_spectra_writer.beat_valid == seen_valid);
            if (seen_valid) begin
                assert (u_spectra_writer.beat_chirp_start == seen_chirp_start);
                assert ({u_spectra_writer.beat_pixel, u_spectra_writer.beat_bin} == seen_position);
                assert (u_spectra_writer.beat_data == seen_data);
            end
            assert (u_spectra_writer.in_frame == model_in_frame);
            assert (u_spectra_writer.beat_count == model_count);
            assert (write_set == model_set);
        end
    end

    // Reader state follows the trackers. A set is written again only after
    // its readout has ended, so a tracker that still drains has seen at
    // most age - 512 beats of the next frame into its set.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(expect_read[0] && expect_read[1]));
            assert (read_valid == (expect_read != 2'b00));
            assert (frame_done == ((tracking[0] && (age[0] == 10'd0)) || (tracking[1] && (age[1] == 10'd0))));
            for (int s = 0; s < 2; s++) begin
                if (tracking[s]) begin
                    assert (age[s] <= LAST_AGE);
                end
                if (expect_read[s]) begin
                    assert (read_set == 1'(s));
                    assert (read_bin == age[s][8:0]);
                    assert (model_set != 1'(s));
                    assert (model_count <= age[s][8:0]);
                end
                if (tracking[s] && (model_set == 1'(s))) begin
                    assert (age[s] >= 10'd512);
                    assert (model_count <= 9'(age[s] - 10'd512));
                end
            end
            if (!u_frame_reader.reading) begin
                assert (u_frame_reader.bin_count == 9'd0);
            end
            if (!model_in_frame) begin
                assert (model_count == 9'd0);
            end
        end
    end

endmodule
