// ============================================================================
// register_file_equivalence_check.sv  Register file against its released copy
// ============================================================================

module register_file_equivalence_check;

    logic clk;
    logic rst_n;

    formal_environment u_environment (
        .clk          (clk),
        .rst_n        (rst_n),
        .watched_pixel(),
        .watched_bin  ()
    );

    // Inputs from flops of the same clock
    (* anyseq *) logic        next_scan_en;
    (* anyseq *) logic        next_access_valid;
    (* anyseq *) logic        next_access_write;
    (* anyseq *) logic [3:0]  next_access_address;
    (* anyseq *) logic [21:0] next_access_write_data;
    (* anyseq *) logic [2:0]  next_peak_drops;
    (* anyseq *) logic [2:0]  next_fifo_drops;
    (* anyseq *) logic        next_frame_drop;
    (* anyseq *) logic [5:0]  next_fifo_level;
    (* anyseq *) logic        next_reader_busy;

    logic        scan_en;
    logic        access_valid;
    logic        access_write;
    logic [3:0]  access_address;
    logic [21:0] access_write_data;
    logic [2:0]  peak_drops;
    logic [2:0]  fifo_drops;
    logic        frame_drop;
    logic [5:0]  fifo_level;
    logic        reader_busy;

    always_ff @(posedge clk) begin
        scan_en           <= next_scan_en;
        access_valid      <= next_access_valid;
        access_write      <= next_access_write;
        access_address    <= next_access_address;
        access_write_data <= next_access_write_data;
        peak_drops        <= next_peak_drops;
        fifo_drops        <= next_fifo_drops;
        frame_drop        <= next_frame_drop;
        fifo_level        <= next_fifo_level;
        reader_busy       <= next_reader_busy;
    end

    // ------------------------------------------------------------------------
    // Released and changed register file
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [21:0] read_data;
        logic        enable;
        logic [7:0]  cfar_scale;
        logic [18:0] magnitude_threshold;
        logic [21:0] noise_floor;
        logic [8:0]  range_start;
    } register_outputs_t;

    register_outputs_t released;
    register_outputs_t changed;

    register_file_released u_released (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .read_data          (released.read_data),
        .peak_drops         (peak_drops),
        .fifo_drops         (fifo_drops),
        .frame_drop         (frame_drop),
        .fifo_level         (fifo_level),
        .reader_busy        (reader_busy),
        .enable             (released.enable),
        .cfar_scale         (released.cfar_scale),
        .magnitude_threshold(released.magnitude_threshold),
        .noise_floor        (released.noise_floor),
        .range_start        (released.range_start)
    );

    register_file u_changed (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .read_data          (changed.read_data),
        .peak_drops         (peak_drops),
        .fifo_drops         (fifo_drops),
        .frame_drop         (frame_drop),
        .fifo_level         (fifo_level),
        .reader_busy        (reader_busy),
        .enable             (changed.enable),
        .cfar_scale         (changed.cfar_scale),
        .magnitude_threshold(changed.magnitude_threshold),
        .noise_floor        (changed.noise_floor),
        .range_start        (changed.range_start)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Compared in reset as well, because the block proof takes the outputs
    // as equal in every cycle
    always_ff @(posedge clk) begin
        assert (changed == released);
    end

endmodule
