// ============================================================================
// linlithgow_bf.sv  Beamformer top level on wide banks
// ============================================================================

module linlithgow_bf #(
    parameter int INTERPOLATORS = 1
) (
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,
    input  logic         spec_valid,
    input  logic         spec_chirp_start,
    input  logic [2:0]   spec_pixel,
    input  logic [5:0]   spec_bin,
    input  logic [255:0] spec_data,
    output logic         det_valid,
    input  logic         det_ready,
    output logic [47:0]  det_data,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [3:0]   cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic cfg_reset_n;

    reset_synchronizer u_core_reset (
        .clk        (clk_core),
        .reset_in_n (rst_core_n),
        .test_mode  (test_mode),
        .reset_out_n(core_reset_n)
    );

    reset_synchronizer u_cfg_reset (
        .clk        (clk_cfg),
        .reset_in_n (rst_cfg_n),
        .test_mode  (test_mode),
        .reset_out_n(cfg_reset_n)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic        access_valid;
    logic        access_write;
    logic [3:0]  access_address;
    logic [21:0] access_write_data;
    logic [21:0] access_read_data;
    logic        enable;
    logic [7:0]  cfar_scale;
    logic [18:0] magnitude_threshold;
    logic [21:0] noise_floor;
    logic [8:0]  range_start;
    logic        frame_drop;
    logic [2:0]  peak_drops;
    logic [2:0]  fifo_drops;
    logic [5:0]  fifo_level;
    logic        reader_busy;

    config_bridge u_config_bridge (
        .clk_cfg          (clk_cfg),
        .cfg_reset_n      (cfg_reset_n),
        .cfg_req          (cfg_req),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata[21:0]),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .clk              (clk_core),
        .rst_cfg_n        (rst_cfg_n),
        .core_reset_n     (core_reset_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .read_data        (access_read_data)
    );

    register_file u_register_file (
        .clk                (clk_core),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .read_data          (access_read_data),
        .peak_drops         (peak_drops),
        .fifo_drops         (fifo_drops),
        .frame_drop         (frame_drop),
        .fifo_level         (fifo_level),
        .reader_busy        (reader_busy),
        .enable             (enable),
        .cfar_scale         (cfar_scale),
        .magnitude_threshold(magnitude_threshold),
        .noise_floor        (noise_floor),
        .range_start        (range_start)
    );

    // ------------------------------------------------------------------------
    // Frame writer and write rotator
    // ------------------------------------------------------------------------

    logic         write_valid;
    logic         write_set;
    logic [2:0]   write_pixel;
    logic [8:0]   write_address;
    logic [255:0] write_data;
    logic [7:0]   bank_write;
    logic [511:0] bank_write_data;
    logic         frame_done;
    logic         frame_set;
    logic [10:0]  frame_tag;

    spectra_writer u_spectra_writer (
        .clk             (clk_core),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .spec_valid      (spec_valid),
        .spec_chirp_start(spec_chirp_start),
        .spec_pixel      (spec_pixel),
        .spec_bin        (spec_bin),
        .spec_data       (spec_data),
        .enable          (enable),
        .write_valid     (write_valid),
        .write_set       (write_set),
        .write_pixel     (write_pixel),
        .write_address   (write_address),
        .write_data      (write_data),
        .frame_done      (frame_done),
        .frame_set       (frame_set),
        .frame_tag       (frame_tag),
        .frame_drop      (frame_drop)
    );

    wide_write_rotator u_write_rotator (
        .write_pixel    (write_pixel),
        .write_group_odd(write_address[0]),
        .write_data     (write_data),
        .bank_write     (bank_write),
        .bank_write_data(bank_write_data)
    );

    // ------------------------------------------------------------------------
    // Frame reader and bank pairs
    // ------------------------------------------------------------------------

    logic         read_valid;
    logic         read_set;
    logic [8:0]   read_bin;
    logic         capture_valid;
    logic         capture_set;
    logic [8:0]   capture_bin;
    logic         capture_first;
    logic [7:0]   capture_rotation;
    logic [255:0] capture_a;
    logic [255:0] capture_b;
    logic [10:0]  held_tag;
    logic [7:0]   held_scale;
    logic [18:0]  held_magnitude_threshold;
    logic [21:0]  held_noise_floor;

    wide_frame_reader u_frame_reader (
        .clk                     (clk_core),
        .rst_n                   (core_reset_n),
        .scan_en                 (scan_en),
        .frame_done              (frame_done),
        .frame_set               (frame_set),
        .frame_tag               (frame_tag),
        .cfar_scale              (cfar_scale),
        .magnitude_threshold     (magnitude_threshold),
        .noise_floor             (noise_floor),
        .read_valid              (read_valid),
        .read_set                (read_set),
        .read_bin                (read_bin),
        .busy                    (reader_busy),
        .capture_valid           (capture_valid),
        .capture_set             (capture_set),
        .capture_bin             (capture_bin),
        .capture_first           (capture_first),
        .capture_rotation        (capture_rotation),
        .held_tag                (held_tag),
        .held_scale              (held_scale),
        .held_magnitude_threshold(held_magnitude_threshold),
        .held_noise_floor        (held_noise_floor)
    );

    for (genvar m = 0; m < 8; m++) begin : gen_bank
        wide_bank_pair #(
            .BANK(m)
        ) u_bank_pair (
            .clk          (clk_core),
            .rst_n        (core_reset_n),
            .scan_en      (scan_en),
            .write_valid  (write_valid),
            .write_set    (write_set),
            .write_bank   (bank_write[m]),
            .write_address({write_address[8:6], write_address[5:1]}),
            .write_data   (bank_write_data[64*m +: 64]),
            .read_valid   (read_valid),
            .read_set     (read_set),
            .read_bin     (read_bin),
            .capture_a    (capture_a[32*m +: 32]),
            .capture_b    (capture_b[32*m +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Read rotator, spatial FFT and magnitude
    // ------------------------------------------------------------------------

    logic         beat_valid;
    logic [8:0]   beat_bin;
    logic         beat_first;
    logic [255:0] beat_pixels;
    logic         fft_valid;
    logic [8:0]   fft_bin;
    logic         fft_first;
    logic [303:0] fft_parts;
    logic         magnitude_valid;
    logic [8:0]   magnitude_bin;
    logic         magnitude_first;
    logic [151:0] magnitudes;

    read_rotator u_read_rotator (
        .clk             (clk_core),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .capture_valid   (capture_valid),
        .capture_set     (capture_set),
        .capture_bin     (capture_bin),
        .capture_first   (capture_first),
        .capture_rotation(capture_rotation),
        .capture_a       (capture_a),
        .capture_b       (capture_b),
        .beat_valid      (beat_valid),
        .beat_bin        (beat_bin),
        .beat_first      (beat_first),
        .beat_pixels     (beat_pixels)
    );

    spatial_fft u_spatial_fft (
        .clk      (clk_core),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .in_valid (beat_valid),
        .in_bin   (beat_bin),
        .in_first (beat_first),
        .in_pixels(beat_pixels),
        .out_valid(fft_valid),
        .out_bin  (fft_bin),
        .out_first(fft_first),
        .out_parts(fft_parts)
    );

    magnitude u_magnitude (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .in_valid      (fft_valid),
        .in_bin        (fft_bin),
        .in_first      (fft_first),
        .in_parts      (fft_parts),
        .out_valid     (magnitude_valid),
        .out_bin       (magnitude_bin),
        .out_first     (magnitude_first),
        .out_magnitudes(magnitudes)
    );

    // ------------------------------------------------------------------------
    // CFAR
    // ------------------------------------------------------------------------

    logic         sum_load;
    logic         compare_load;
    logic [7:0]   active_scale;
    logic [18:0]  active_magnitude_threshold;
    logic [21:0]  active_noise_floor;
    logic         result_valid;
    logic [8:0]   result_bin;
    logic [10:0]  result_tag;
    logic [7:0]   detect;
    logic [151:0] cut_magnitudes;

    cfar_control u_cfar_control (
        .clk                      (clk_core),
        .rst_n                    (core_reset_n),
        .scan_en                  (scan_en),
        .in_valid                 (magnitude_valid),
        .in_bin                   (magnitude_bin),
        .in_first                 (magnitude_first),
        .frame_scale              (held_scale),
        .frame_magnitude_threshold(held_magnitude_threshold),
        .frame_noise_floor        (held_noise_floor),
        .frame_tag                (held_tag),
        .range_start              (range_start),
        .sum_load                 (sum_load),
        .compare_load             (compare_load),
        .scale                    (active_scale),
        .magnitude_threshold      (active_magnitude_threshold),
        .noise_floor              (active_noise_floor),
        .result_valid             (result_valid),
        .result_bin               (result_bin),
        .result_tag               (result_tag)
    );

    for (genvar k = 0; k < 8; k++) begin : gen_cfar
        cfar_beam u_cfar_beam (
            .clk                (clk_core),
            .rst_n              (core_reset_n),
            .scan_en            (scan_en),
            .in_valid           (magnitude_valid),
            .in_magnitude       (magnitudes[19*k +: 19]),
            .sum_load           (sum_load),
            .compare_load       (compare_load),
            .scale              (active_scale),
            .magnitude_threshold(active_magnitude_threshold),
            .noise_floor        (active_noise_floor),
            .detect             (detect[k]),
            .cut_magnitude      (cut_magnitudes[19*k +: 19])
        );
    end

    // ------------------------------------------------------------------------
    // Peak selection and interpolators
    // ------------------------------------------------------------------------

    logic [INTERPOLATORS-1:0]    slot_valid;
    logic [3*INTERPOLATORS-1:0]  slot_beam;
    logic [19*INTERPOLATORS-1:0] slot_left;
    logic [19*INTERPOLATORS-1:0] slot_center;
    logic [19*INTERPOLATORS-1:0] slot_right;
    logic [8:0]                  slot_bin;
    logic [10:0]                 slot_tag;
    logic [INTERPOLATORS-1:0]    record_valid;
    logic [48*INTERPOLATORS-1:0] records;

    peak_select #(
        .INTERPOLATORS(INTERPOLATORS)
    ) u_peak_select (
        .clk         (clk_core),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .result_valid(result_valid),
        .result_bin  (result_bin),
        .result_tag  (result_tag),
        .detect      (detect),
        .magnitudes  (cut_magnitudes),
        .slot_valid  (slot_valid),
        .slot_beam   (slot_beam),
        .slot_left   (slot_left),
        .slot_center (slot_center),
        .slot_right  (slot_right),
        .slot_bin    (slot_bin),
        .slot_tag    (slot_tag),
        .peak_drops  (peak_drops)
    );

    for (genvar i = 0; i < INTERPOLATORS; i++) begin : gen_interpolator
        angle_interpolator u_angle_interpolator (
            .clk       (clk_core),
            .rst_n     (core_reset_n),
            .scan_en   (scan_en),
            .in_valid  (slot_valid[i]),
            .in_beam   (slot_beam[3*i +: 3]),
            .in_left   (slot_left[19*i +: 19]),
            .in_center (slot_center[19*i +: 19]),
            .in_right  (slot_right[19*i +: 19]),
            .in_bin    (slot_bin),
            .in_tag    (slot_tag),
            .out_valid (record_valid[i]),
            .out_record(records[48*i +: 48])
        );
    end

    // ------------------------------------------------------------------------
    // Detection FIFO
    // ------------------------------------------------------------------------

    detection_fifo #(
        .INTERPOLATORS(INTERPOLATORS)
    ) u_detection_fifo (
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .write_valid  (record_valid),
        .write_records(records),
        .det_ready    (det_ready),
        .det_valid    (det_valid),
        .det_data     (det_data),
        .level        (fifo_level),
        .fifo_drops   (fifo_drops)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement
    // The chain outputs are tied low here and scan_in is left unread, because
    // the swap to scan flops rewires both. No register holds cfg_wdata above
    // bit 21, so those inputs are unread as well.
    assign scan_out = '0;

endmodule
