// ============================================================================
// corner_turn_check.sv  Corner-turn buffer against a plain memory model
// ============================================================================

module corner_turn_check (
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

    logic       clk;
    logic       rst_n;
    logic [2:0] watched_pixel;
    logic [8:0] watched_bin;
    logic       scan_en;

    formal_environment u_environment (.*);

    assign scan_en = 1'b0;

    // The check script ties every abstract macro to this address, which is
    // where the plan puts the watched cell. A design that stores the cell
    // anywhere else reads back a free value and fails.
    (* keep *) logic [8:0] watched_address;

    assign watched_address = {watched_pixel, watched_bin[8:3]};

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

    logic         read_valid;
    logic         read_set;
    logic [8:0]   read_bin;
    logic         busy;
    logic         capture_valid;
    logic         capture_set;
    logic [8:0]   capture_bin;
    logic         capture_first;
    logic [255:0] capture_a;
    logic [255:0] capture_b;

    for (genvar m = 0; m < 8; m++) begin : gen_bank
        bank_pair #(
            .BANK(m)
        ) u_bank_pair (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .write_valid  (write_valid),
            .write_set    (write_set),
            .write_address(write_address),
            .write_data   (bank_write_data[32*m +: 32]),
            .read_valid   (read_valid),
            .read_set     (read_set),
            .read_bin     (read_bin),
            .capture_a    (capture_a[32*m +: 32]),
            .capture_b    (capture_b[32*m +: 32])
        );
    end

    // Settings only ride along with the frame
    logic [7:0]  cfar_scale;
    logic [18:0] magnitude_threshold;
    logic [21:0] noise_floor;
    logic [10:0] held_tag;
    logic [7:0]  held_scale;
    logic [18:0] held_magnitude_threshold;
    logic [21:0] held_noise_floor;

    assign cfar_scale = 8'd0;
    assign magnitude_threshold = 19'd0;
    assign noise_floor = 22'd0;

    frame_reader u_frame_reader (.*);

    logic         beat_valid;
    logic [8:0]   beat_bin;
    logic         beat_first;
    logic [255:0] beat_pixels;

    read_rotator u_read_rotator (.*);

    // ------------------------------------------------------------------------
    // Reference frame rules
    // ------------------------------------------------------------------------

    logic        seen_valid;
    logic        seen_chirp_start;
    logic [8:0]  seen_position;
    logic [31:0] seen_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
        end else begin
            seen_valid <= spec_valid;
        end
        seen_chirp_start <= spec_chirp_start;
        seen_position <= {spec_pixel, spec_bin};
        seen_word <= spec_data[32*watched_bin[2:0] +: 32];
    end

    logic        model_in_frame;
    logic [8:0]  model_count;
    logic [10:0] model_chirps;
    logic [10:0] model_tag;
    logic [31:0] model_pending;
    logic        model_start;
    logic        model_accept;
    logic        model_complete;
    logic        model_drop;
    logic [31:0] model_pending_next;

    always_comb begin
        model_start = seen_valid && seen_chirp_start && enable && (seen_position == 9'd0);
        model_accept = model_start;
        model_drop = 1'b0;
        if (seen_valid && model_in_frame) begin
            if (seen_chirp_start || (seen_position != model_count)) begin
                model_drop = 1'b1;
            end else begin
                model_accept = 1'b1;
            end
        end else if (seen_valid && seen_chirp_start && enable && !model_start) begin
            model_drop = 1'b1;
        end
        model_complete = model_accept && !model_start && (model_count == 9'd511);
        model_pending_next = model_pending;
        if (model_accept && (seen_position == watched_address)) begin
            model_pending_next = seen_word;
        end
    end

    always_ff @(posedge clk) begin
        model_pending <= model_pending_next;
        if (!rst_n) begin
            model_in_frame <= 1'b0;
            model_count <= 9'd0;
            model_chirps <= 11'd0;
        end else begin
            if (seen_valid && seen_chirp_start) begin
                model_chirps <= model_chirps + 11'd1;
            end
            if (model_start) begin
                model_in_frame <= 1'b1;
                model_count <= 9'd1;
                model_tag <= model_chirps;
            end else if (model_complete || model_drop) begin
                model_in_frame <= 1'b0;
                model_count <= 9'd0;
            end else if (model_accept) begin
                model_count <= model_count + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference readout slots
    // ------------------------------------------------------------------------

    // A completed frame's watched word waits in one of two slots until its
    // bin leaves the read rotator. Completions are at least 512 cycles apart,
    // so two slots cover every overlap.
    logic [1:0]        slot_active;
    logic [1:0][9:0]   slot_age;
    logic [1:0][31:0]  slot_word;
    logic [1:0][10:0]  slot_tag;
    logic              next_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_active <= 2'b00;
            next_slot <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (slot_active[s]) begin
                    slot_age[s] <= slot_age[s] + 10'd1;
                    if (slot_age[s] == 10'd515) begin
                        slot_active[s] <= 1'b0;
                    end
                end
            end
            if (model_complete) begin
                slot_active[next_slot] <= 1'b1;
                slot_age[next_slot] <= 10'd0;
                slot_word[next_slot] <= model_pending_next;
                slot_tag[next_slot] <= model_tag;
                next_slot <= !next_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic             expect_done;
    logic             expect_drop;
    logic [1:0]       expect_beat;
    logic [1:0][8:0]  expect_bin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_done <= 1'b0;
            expect_drop <= 1'b0;
        end else begin
            expect_done <= model_complete;
            expect_drop <= model_drop;
        end
    end

    // Bin b of a frame leaves the read rotator b + 4 cycles after frame_done
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            expect_beat[s] = slot_active[s] && (slot_age[s] >= 10'd4);
            expect_bin[s] = 9'(slot_age[s] - 10'd4);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (frame_done == expect_done);
            assert (frame_drop == expect_drop);
            if (frame_done) begin
                assert (frame_tag == slot_tag[!next_slot]);
            end
            assert (!(expect_beat[0] && expect_beat[1]));
            assert (beat_valid == (expect_beat[0] || expect_beat[1]));
            for (int s = 0; s < 2; s++) begin
                if (expect_beat[s]) begin
                    assert (beat_bin == expect_bin[s]);
                    assert (beat_first == (expect_bin[s] == 9'd0));
                    if (expect_bin[s] == watched_bin) begin
                        assert (beat_pixels[32*watched_pixel +: 32] == slot_word[s]);
                    end
                end
            end
        end
    end

endmodule
