// ============================================================================
// writer_equivalence_check.sv  Spectra writer against its released copy
// ============================================================================

module writer_equivalence_check;

    logic clk;
    logic rst_n;

    formal_environment u_environment (
        .clk          (clk),
        .rst_n        (rst_n),
        .watched_pixel(),
        .watched_bin  ()
    );

    // Inputs from flops of the same clock
    (* anyseq *) logic         next_scan_en;
    (* anyseq *) logic         next_spec_valid;
    (* anyseq *) logic         next_spec_chirp_start;
    (* anyseq *) logic [2:0]   next_spec_pixel;
    (* anyseq *) logic [5:0]   next_spec_bin;
    (* anyseq *) logic [255:0] next_spec_data;
    (* anyseq *) logic         next_enable;

    logic         scan_en;
    logic         spec_valid;
    logic         spec_chirp_start;
    logic [2:0]   spec_pixel;
    logic [5:0]   spec_bin;
    logic [255:0] spec_data;
    logic         enable;

    always_ff @(posedge clk) begin
        scan_en          <= next_scan_en;
        spec_valid       <= next_spec_valid;
        spec_chirp_start <= next_spec_chirp_start;
        spec_pixel       <= next_spec_pixel;
        spec_bin         <= next_spec_bin;
        spec_data        <= next_spec_data;
        enable           <= next_enable;
    end

    // ------------------------------------------------------------------------
    // Released and changed writer
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic         write_valid;
        logic         write_set;
        logic [2:0]   write_pixel;
        logic [8:0]   write_address;
        logic [255:0] write_data;
        logic         frame_done;
        logic         frame_set;
        logic [10:0]  frame_tag;
        logic         frame_drop;
    } writer_outputs_t;

    writer_outputs_t released;
    writer_outputs_t changed;

    spectra_writer_released u_released (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .spec_valid      (spec_valid),
        .spec_chirp_start(spec_chirp_start),
        .spec_pixel      (spec_pixel),
        .spec_bin        (spec_bin),
        .spec_data       (spec_data),
        .enable          (enable),
        .write_valid     (released.write_valid),
        .write_set       (released.write_set),
        .write_pixel     (released.write_pixel),
        .write_address   (released.write_address),
        .write_data      (released.write_data),
        .frame_done      (released.frame_done),
        .frame_set       (released.frame_set),
        .frame_tag       (released.frame_tag),
        .frame_drop      (released.frame_drop)
    );

    spectra_writer u_changed (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .spec_valid      (spec_valid),
        .spec_chirp_start(spec_chirp_start),
        .spec_pixel      (spec_pixel),
        .spec_bin        (spec_bin),
        .spec_data       (spec_data),
        .enable          (enable),
        .write_valid     (changed.write_valid),
        .write_set       (changed.write_set),
        .write_pixel     (changed.write_pixel),
        .write_address   (changed.write_address),
        .write_data      (changed.write_data),
        .frame_done      (changed.frame_done),
        .frame_set       (changed.frame_set),
        .frame_tag       (changed.frame_tag),
        .frame_drop      (changed.frame_drop)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Registers without reset start from unrelated values in the two copies,
    // so the request fields are compared with write_valid and the tag with
    // frame_done, the cycles in which the banks and the reader take them.
    // The internal terms below make the proof inductive. They and the
    // outputs hold through a reset as well, so they are checked from the
    // first edge on, and a long reset cannot hide a state that no run
    // reaches.
    logic running = 1'b0;
    logic tag_loaded = 1'b0;

    always_ff @(posedge clk) begin
        running <= 1'b1;
        tag_loaded <= tag_loaded | u_released.frame_last;
    end

    always_ff @(posedge clk) begin
        if (running) begin
            assert (u_changed.beat_valid == u_released.beat_valid);
            assert (u_changed.in_frame == u_released.in_frame);
            assert (u_changed.beat_count == u_released.beat_count);
            assert (u_changed.chirp_count == u_released.chirp_count);
            if (u_released.beat_valid) begin
                assert (u_changed.beat_chirp_start == u_released.beat_chirp_start);
                assert (u_changed.beat_pixel == u_released.beat_pixel);
                assert (u_changed.beat_bin == u_released.beat_bin);
                assert (u_changed.beat_data == u_released.beat_data);
            end
            if (u_released.in_frame) begin
                assert (u_changed.current_tag == u_released.current_tag);
            end
            if (tag_loaded) begin
                assert (u_changed.frame_tag == u_released.frame_tag);
            end
        end
        assert (changed.write_valid == released.write_valid);
        assert (changed.write_set == released.write_set);
        assert (changed.frame_done == released.frame_done);
        assert (changed.frame_set == released.frame_set);
        assert (changed.frame_drop == released.frame_drop);
        if (released.write_valid) begin
            assert (changed.write_pixel == released.write_pixel);
            assert (changed.write_address == released.write_address);
            assert (changed.write_data == released.write_data);
        end
        if (released.frame_done) begin
            assert (changed.frame_tag == released.frame_tag);
        end
    end

endmodule
