// ============================================================================
// write_side_check.sv  Writer and wide write rotator against the pair map
// ============================================================================

module write_side_check (
    input  logic         clk,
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

    logic [7:0][1:0]       macro_write;
    logic [7:0][1:0]       macro_read;
    logic [7:0][1:0][7:0]  macro_address;
    logic [7:0][1:0][63:0] macro_data_in;
    logic [7:0][1:0][63:0] macro_data_out;

    wide_bank_array u_banks (
        .capture_a(),
        .capture_b(),
        .*
    );

    // The reader is left free. Its requests never meet a write in the same
    // set, which the hand-off part proves.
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
    // Expected bank writes
    // ------------------------------------------------------------------------

    // Held for the SRAM's own edge, one register stage after the request
    logic         expect_write;
    logic         expect_set;
    logic [8:0]   expect_position;
    logic [255:0] expect_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_write <= 1'b0;
        end else begin
            expect_write <= model_accept;
        end
        expect_set <= model_set;
        expect_position <= seen_position;
        expect_data <= seen_data;
    end

    // Beat (p, g) holds pairs 4g to 4g+3 of pixel p. Pair k goes to bank
    // (p + k) mod 8 at address 32p + k/8, with bin 2k on the even word bits
    // and bin 2k+1 on the odd ones.
    logic [7:0]       expect_bank;
    logic [7:0][7:0]  expect_address;
    logic [7:0][63:0] expect_word;

    always_comb begin
        expect_bank = '0;
        expect_address = '0;
        expect_word = '0;
        for (int n = 0; n < 4; n++) begin
            logic [7:0] pair;
            logic [2:0] bank;

            pair = {expect_position[5:0], 2'(n)};
            bank = expect_position[8:6] + pair[2:0];
            expect_bank[bank] = 1'b1;
            expect_address[bank] = {expect_position[8:6], pair[7:3]};
            for (int i = 0; i < 32; i++) begin
                expect_word[bank][2*i] = expect_data[64*n + i];
                expect_word[bank][2*i + 1] = expect_data[64*n + 32 + i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int m = 0; m < 8; m++) begin
                for (int s = 0; s < 2; s++) begin
                    assert (macro_write[m][s] == (expect_write && expect_bank[m] && (expect_set == 1'(s))));
                    if (macro_write[m][s]) begin
                        assert (macro_address[m][s] == expect_address[m]);
                        assert (macro_data_in[m][s] == expect_word[m]);
                    end
                end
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
            assert (write_set == model_set);
        end
    end

endmodule
