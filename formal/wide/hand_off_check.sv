// ============================================================================
// hand_off_check.sv  Set hand-off and held bank outputs on wide banks
// ============================================================================

module hand_off_check (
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

    logic rst_n;
    logic scan_en;

    wide_formal_environment u_environment (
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
    logic         frame_done;
    logic         frame_set;
    logic [10:0]  frame_tag;
    logic         frame_drop;

    spectra_writer u_spectra_writer (.*);

    logic        read_valid;
    logic        read_set;
    logic [8:0]  read_bin;

    wide_frame_reader u_frame_reader (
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
    logic [7:0][1:0]       macro_write;
    logic [7:0][1:0]       macro_read;
    logic [7:0][1:0][63:0] macro_data_out;

    wide_bank_array u_banks (
        .capture_a     (),
        .capture_b     (),
        .macro_address (),
        .macro_data_in (),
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

    // Pair k is read at one edge, its even bin captured at the next and its
    // odd bin at the one after, from the held A_DOUT. No write may reach the
    // macro at the edge in between. The earliest write, the next frame's
    // first into the set, comes at the edge that captures bin 511. It must
    // leave A_DOUT as it is, as every write must.
    logic                  checked = 1'b0;
    logic [7:0][1:0]       last_read;
    logic [7:0][1:0][63:0] last_data_out;

    always_ff @(posedge clk) begin
        checked <= 1'b1;
        last_read <= macro_read;
        last_data_out <= macro_data_out;
    end

    always_ff @(posedge clk) begin
        if (checked) begin
            for (int m = 0; m < 8; m++) begin
                for (int s = 0; s < 2; s++) begin
                    if (!last_read[m][s]) begin
                        assert (macro_data_out[m][s] == last_data_out[m][s]);
                    end
                    if (last_read[m][s]) begin
                        assert (!macro_write[m][s]);
                    end
                end
            end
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
