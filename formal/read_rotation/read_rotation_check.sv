// ============================================================================
// read_rotation_check.sv  Reader and read rotator from reset
// ============================================================================

module read_rotation_check (
    input logic clk
);

    // ------------------------------------------------------------------------
    // Shared inputs
    // ------------------------------------------------------------------------

    (* anyseq *) wire         rst_n;
    (* anyseq *) wire         frame_done;
    (* anyseq *) wire         frame_set;
    (* anyseq *) wire [10:0]  frame_tag;
    (* anyseq *) wire [7:0]   cfar_scale;
    (* anyseq *) wire [18:0]  magnitude_threshold;
    (* anyseq *) wire [21:0]  noise_floor;
    (* anyseq *) wire [255:0] capture_a;
    (* anyseq *) wire [255:0] capture_b;

    wire scan_en = 1'b0;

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
        logic         read_valid;
        logic         read_set;
        logic [8:0]   read_bin;
        logic         busy;
        logic [10:0]  held_tag;
        logic [7:0]   held_scale;
        logic [18:0]  held_magnitude_threshold;
        logic [21:0]  held_noise_floor;
        logic         beat_valid;
        logic [8:0]   beat_bin;
        logic         beat_first;
        logic [255:0] beat_pixels;
    } pair_outputs_t;

    typedef struct packed {
        logic       valid;
        logic       set;
        logic [8:0] bin;
        logic       first;
    } capture_t;

    pair_outputs_t released;
    pair_outputs_t changed;
    capture_t      released_capture;
    capture_t      capture;
    logic [7:0]    capture_rotation;

    frame_reader_released u_released_reader (
        .read_valid              (released.read_valid),
        .read_set                (released.read_set),
        .read_bin                (released.read_bin),
        .busy                    (released.busy),
        .capture_valid           (released_capture.valid),
        .capture_set             (released_capture.set),
        .capture_bin             (released_capture.bin),
        .capture_first           (released_capture.first),
        .held_tag                (released.held_tag),
        .held_scale              (released.held_scale),
        .held_magnitude_threshold(released.held_magnitude_threshold),
        .held_noise_floor        (released.held_noise_floor),
        .*
    );

    read_rotator_released u_released_rotator (
        .capture_valid(released_capture.valid),
        .capture_set  (released_capture.set),
        .capture_bin  (released_capture.bin),
        .capture_first(released_capture.first),
        .beat_valid   (released.beat_valid),
        .beat_bin     (released.beat_bin),
        .beat_first   (released.beat_first),
        .beat_pixels  (released.beat_pixels),
        .*
    );

    frame_reader u_changed_reader (
        .read_valid              (changed.read_valid),
        .read_set                (changed.read_set),
        .read_bin                (changed.read_bin),
        .busy                    (changed.busy),
        .capture_valid           (capture.valid),
        .capture_set             (capture.set),
        .capture_bin             (capture.bin),
        .capture_first           (capture.first),
        .held_tag                (changed.held_tag),
        .held_scale              (changed.held_scale),
        .held_magnitude_threshold(changed.held_magnitude_threshold),
        .held_noise_floor        (changed.held_noise_floor),
        .*
    );

    read_rotator u_changed_rotator (
        .capture_valid(capture.valid),
        .capture_set  (capture.set),
        .capture_bin  (capture.bin),
        .capture_first(capture.first),
        .beat_valid   (changed.beat_valid),
        .beat_bin     (changed.beat_bin),
        .beat_first   (changed.beat_first),
        .beat_pixels  (changed.beat_pixels),
        .*
    );

    // ------------------------------------------------------------------------
    // Rotation against its bin
    // ------------------------------------------------------------------------

`ifdef CHECK_DECODE
    // Checked in reset cycles too, because scan may leave any value
    always @(*) begin
        rotation_is_decode: assert (capture_rotation == 8'b1 << capture.bin[2:0]);
    end
`endif

    // ------------------------------------------------------------------------
    // Outputs against release 2.0.1
    // ------------------------------------------------------------------------

`ifdef CHECK_RELEASE
    // Registers without reset start from unrelated values in the two pairs.
    // The beat fields are compared from the first load of the output
    // register on, and the frame settings from the first frame_done on,
    // in every cycle after that, resets included.
    reg beat_loaded = 1'b0;
    reg settings_loaded = 1'b0;

    always @(posedge clk) begin
        beat_loaded <= beat_loaded | released_capture.valid;
        settings_loaded <= settings_loaded | frame_done;
    end

    always @(*) begin
        read_valid_equal: assert (changed.read_valid == released.read_valid);
        read_set_equal: assert (changed.read_set == released.read_set);
        read_bin_equal: assert (changed.read_bin == released.read_bin);
        busy_equal: assert (changed.busy == released.busy);
        beat_valid_equal: assert (changed.beat_valid == released.beat_valid);
        if (beat_loaded) begin
            beat_bin_equal: assert (changed.beat_bin == released.beat_bin);
            beat_first_equal: assert (changed.beat_first == released.beat_first);
            beat_pixels_equal: assert (changed.beat_pixels == released.beat_pixels);
        end
        if (settings_loaded) begin
            held_tag_equal: assert (changed.held_tag == released.held_tag);
            held_scale_equal: assert (changed.held_scale == released.held_scale);
            held_threshold_equal: assert (changed.held_magnitude_threshold == released.held_magnitude_threshold);
            held_floor_equal: assert (changed.held_noise_floor == released.held_noise_floor);
        end
    end
`endif

endmodule
