// ============================================================================
// write_side_check.sv  Frame writer and write rotator against the bank map
// ============================================================================

module write_side_check (
    input  logic         spec_valid,
    input  logic         spec_chirp_start,
    input  logic [2:0]   spec_pixel,
    input  logic [5:0]   spec_bin,
    input  logic [255:0] spec_data,
    input  logic         enable,
    input  logic         read_valid,
    input  logic         read_set,
    input  logic [8:0]   read_bin
);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    logic clk;
    logic rst_n;
    logic scan_en;

    formal_environment u_environment (
        .clk          (clk),
        .rst_n        (rst_n),
        .watched_pixel(),
        .watched_bin  ()
    );

    assign scan_en = 1'b0;

    // ------------------------------------------------------------------------
    // Design under check
    // ------------------------------------------------------------------------

    logic         write_valid;
    logic         write_set;
    logic [2:0]   write_pixel;
    logic [8:0]   write_address;
    logic [255:0] write_data;
    logic [255:0] bank_write_data;
    logic         frame_done;
    logic         frame_set;
    logic [10:0]  frame_tag;
    logic         frame_drop;

    spectra_writer u_spectra_writer (.*);

    write_rotator u_write_rotator (.*);

    logic [7:0][1:0]       macro_write;
    logic [7:0][1:0]       macro_read;
    logic [7:0][1:0][8:0]  macro_address;
    logic [7:0][1:0][31:0] macro_data_in;
    logic [7:0][1:0][31:0] macro_data_out;

    bank_array u_banks (
        .capture_a(),
        .capture_b(),
        .*
    );

    // The reader is left free here. Its requests never meet a write in the
    // same set, which the hand-off check proves.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assume (!(write_valid && read_valid && (write_set == read_set)));
        end
    end

    // ------------------------------------------------------------------------
    // Reference frame rules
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

    // ------------------------------------------------------------------------
    // Expected bank writes and frame events
    // ------------------------------------------------------------------------

    logic         expect_write;
    logic         expect_set;
    logic [8:0]   expect_position;
    logic [255:0] expect_data;
    logic         expect_done;
    logic         expect_drop;
    logic         expect_frame_set;
    logic [10:0]  expect_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_write <= 1'b0;
            expect_done <= 1'b0;
            expect_drop <= 1'b0;
        end else begin
            expect_write <= model_accept;
            expect_done <= model_complete;
            expect_drop <= model_drop;
        end
        expect_set <= model_set;
        expect_position <= seen_position;
        expect_data <= seen_data;
        expect_frame_set <= model_set;
        expect_tag <= model_tag;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Beat (p, g) lane j must reach bank (p + 8g + j) mod 8 at address 64p + g
    logic [7:0][31:0] expect_word;

    for (genvar m = 0; m < 8; m++) begin : gen_expect
        logic [2:0] lane;

        assign lane = 3'(m) - expect_position[8:6];
        assign expect_word[m] = expect_data[32*lane +: 32];
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int m = 0; m < 8; m++) begin
                for (int s = 0; s < 2; s++) begin
                    assert (macro_write[m][s] == (expect_write && (expect_set == 1'(s))));
                    if (expect_write && (expect_set == 1'(s))) begin
                        assert (macro_address[m][s] == expect_position);
                        assert (macro_data_in[m][s] == expect_word[m]);
                    end
                end
            end
            assert (frame_done == expect_done);
            assert (frame_drop == expect_drop);
            if (frame_done) begin
                assert (frame_set == expect_frame_set);
                assert (frame_tag == expect_tag);
            end
        end
    end

    // Writer state equals the reference, which lets the induction close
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
            assert (u_spectra_writer.chirp_count == model_chirps);
            assert (write_set == model_set);
            if (model_in_frame) begin
                assert (u_spectra_writer.current_tag == model_tag);
            end
        end
    end

endmodule
