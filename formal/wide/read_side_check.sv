// ============================================================================
// read_side_check.sv  Wide bank reads, capture and read rotator
// ============================================================================

module read_side_check (
    input  logic         clk,
    input  logic         frame_done,
    input  logic         frame_set,
    input  logic [10:0]  frame_tag,
    input  logic         write_valid,
    input  logic         write_set,
    input  logic [2:0]   write_pixel,
    input  logic [8:0]   write_address,
    input  logic [255:0] write_data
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

    logic [255:0]          capture_a;
    logic [255:0]          capture_b;
    logic [7:0][1:0]       macro_write;
    logic [7:0][1:0]       macro_read;
    logic [7:0][1:0][7:0]  macro_address;
    logic [7:0][1:0][63:0] macro_data_in;
    logic [7:0][1:0][63:0] macro_data_out;

    wide_bank_array u_banks (.*);

    logic         beat_valid;
    logic [8:0]   beat_bin;
    logic         beat_first;
    logic [255:0] beat_pixels;

    read_rotator u_read_rotator (.*);

    // Writes and frame completions are left free. The hand-off part proves
    // both rules assumed here.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assume (!(write_valid && read_valid && (write_set == read_set)));
            assume (!(frame_done && u_frame_reader.reading));
        end
    end

    // A readout starts at bin 0, so an odd bin always follows its even one
    always_ff @(posedge clk) begin
        if (rst_n && !u_frame_reader.reading) begin
            assert (u_frame_reader.bin_count == 9'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Expected reads and captures
    // ------------------------------------------------------------------------

    // Stage 1 is the bank input register, 2 the cycle after the SRAM read,
    // 3 the capture register and 4 the read rotator output.
    logic [4:1]      expect_valid;
    logic [4:1]      expect_set;
    logic [4:1][8:0] expect_bin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_valid <= '0;
        end else begin
            expect_valid <= {expect_valid[3:1], read_valid};
        end
        expect_set <= {expect_set[3:1], read_set};
        expect_bin <= {expect_bin[3:1], read_bin};
    end

    // Only the even bin of a pair reads the banks. Its word stays on A_DOUT
    // for the odd bin, so the word seen after the read serves both.
    logic [7:0][63:0] returned_word;

    always_ff @(posedge clk) begin
        if (expect_valid[2] && !expect_bin[2][0]) begin
            for (int m = 0; m < 8; m++) begin
                returned_word[m] <= macro_data_out[m][expect_set[2]];
            end
        end
    end

    // Bin 2k bit i is word bit 2i and bin 2k+1 bit i is word bit 2i+1
    logic [7:0][31:0] expect_capture;

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            for (int i = 0; i < 32; i++) begin
                expect_capture[m][i] = returned_word[m][2*i + 32'(expect_bin[3][0])];
            end
        end
    end

    // Pixel p of pair k comes from bank (p + k) mod 8
    logic [7:0][31:0] expect_pixel;

    for (genvar p = 0; p < 8; p++) begin : gen_pixel
        logic [2:0] bank;

        assign bank = 3'(p) + expect_bin[3][3:1];

        always_ff @(posedge clk) begin
            expect_pixel[p] <= expect_capture[bank];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Pair k is read from all eight banks, bank m at 32((m - k) mod 8) + k/8
    logic [7:0]      expect_pair;
    logic [7:0][7:0] expect_address;

    assign expect_pair = expect_bin[1][8:1];

    for (genvar m = 0; m < 8; m++) begin : gen_address
        logic [2:0] pixel;

        assign pixel = 3'(m) - expect_pair[2:0];
        assign expect_address[m] = {pixel, expect_pair[7:3]};
    end

    logic [255:0] captured;

    assign captured = expect_set[3] ? capture_b : capture_a;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int m = 0; m < 8; m++) begin
                for (int s = 0; s < 2; s++) begin
                    assert (macro_read[m][s] == (expect_valid[1] && !expect_bin[1][0] && (expect_set[1] == 1'(s))));
                    if (macro_read[m][s]) begin
                        assert (macro_address[m][s] == expect_address[m]);
                    end
                end
            end
            assert (capture_valid == expect_valid[3]);
            if (capture_valid) begin
                assert (capture_set == expect_set[3]);
                assert (capture_bin == expect_bin[3]);
                for (int m = 0; m < 8; m++) begin
                    assert (captured[32*m +: 32] == expect_capture[m]);
                end
            end
            assert (beat_valid == expect_valid[4]);
            if (beat_valid) begin
                assert (beat_bin == expect_bin[4]);
                assert (beat_first == (expect_bin[4] == 9'd0));
                assert (beat_pixels == expect_pixel);
            end
        end
    end

endmodule
