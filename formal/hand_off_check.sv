// ============================================================================
// hand_off_check.sv  Set hand-off between frame writer and reader
// ============================================================================

module hand_off_check (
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

    logic        read_valid;
    logic        read_set;
    logic [8:0]  read_bin;

    frame_reader u_frame_reader (
        .cfar_scale              ('0),
        .magnitude_threshold     ('0),
        .noise_floor             ('0),
        .busy                    (),
        .held_tag                (),
        .held_scale              (),
        .held_magnitude_threshold(),
        .held_noise_floor        (),
        .capture_valid           (),
        .capture_set             (),
        .capture_bin             (),
        .capture_first           (),
        .capture_rotation        (),
        .*
    );

    // The bank pairs carry the set_collision assertion
    bank_array u_banks (
        .capture_a     (),
        .capture_b     (),
        .macro_write   (),
        .macro_read    (),
        .macro_address (),
        .macro_data_in (),
        .macro_data_out(),
        .*
    );

    // ------------------------------------------------------------------------
    // Expected readout
    // ------------------------------------------------------------------------

    // Bin b of a completed frame is requested b cycles after frame_done
    logic       expect_reading;
    logic       expect_set;
    logic [8:0] expect_bin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_reading <= 1'b0;
            expect_bin <= 9'd0;
        end else if (frame_done) begin
            expect_reading <= 1'b1;
            expect_set <= frame_set;
            expect_bin <= 9'd1;
        end else if (expect_reading) begin
            expect_reading <= (expect_bin != 9'd511);
            expect_bin <= expect_bin + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(frame_done && expect_reading));
            assert (read_valid == (frame_done || expect_reading));
            if (frame_done) begin
                assert (read_set == frame_set);
                assert (read_bin == 9'd0);
            end else if (expect_reading) begin
                assert (read_set == expect_set);
                assert (read_bin == expect_bin);
            end
            assert (!(write_valid && read_valid && (write_set == read_set)));
        end
    end

    // Writer and reader state that lets the induction close. While a set
    // is read, the writer fills the other one and never gets ahead of the
    // reader, so it cannot complete and switch back before bin 511.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (u_frame_reader.reading == expect_reading);
            if (expect_reading) begin
                assert (u_frame_reader.reading_set == expect_set);
                assert (u_frame_reader.bin_count == expect_bin);
                assert (write_set != expect_set);
                assert (u_spectra_writer.beat_count <= expect_bin);
            end else begin
                assert (u_frame_reader.bin_count == 9'd0);
            end
            if (!u_spectra_writer.in_frame) begin
                assert (u_spectra_writer.beat_count == 9'd0);
            end
            if (frame_done) begin
                assert (!u_spectra_writer.in_frame);
                assert (write_set != frame_set);
            end
        end
    end

endmodule
