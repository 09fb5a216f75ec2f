// ============================================================================
// release_cfar_check.sv  CFAR result valid with a range start of 0
// ============================================================================

module release_cfar_check;

    (* gclk *) wire solver_step;
    (* anyseq *) wire reset_request;

    reg clk_core   = 1'b0;
    reg rst_core_n = 1'b0;
    reg started    = 1'b0;
    reg in_frame   = 1'b0;
    reg loaded     = 1'b0;

    always @(posedge solver_step) begin
        clk_core <= !clk_core;
    end

    (* anyseq *) wire        in_valid;
    (* anyseq *) wire [8:0]  in_bin;
    (* anyseq *) wire        in_first;
    (* anyseq *) wire [7:0]  frame_scale;
    (* anyseq *) wire [18:0] frame_magnitude_threshold;
    (* anyseq *) wire [21:0] frame_noise_floor;
    (* anyseq *) wire [10:0] frame_tag;

    wire        sum_load;
    wire        compare_load;
    wire [7:0]  scale;
    wire [18:0] magnitude_threshold;
    wire [21:0] noise_floor;
    wire        result_valid;
    wire [8:0]  result_bin;
    wire [10:0] result_tag;

    cfar_control_zero u_control (
        .clk_core                 (clk_core),
        .rst_core_n               (rst_core_n),
        .scan_en                  (1'b0),
        .in_valid                 (in_valid),
        .in_bin                   (in_bin),
        .in_first                 (in_first),
        .frame_scale              (frame_scale),
        .frame_magnitude_threshold(frame_magnitude_threshold),
        .frame_noise_floor        (frame_noise_floor),
        .frame_tag                (frame_tag),
        .sum_load                 (sum_load),
        .compare_load             (compare_load),
        .scale                    (scale),
        .magnitude_threshold      (magnitude_threshold),
        .noise_floor              (noise_floor),
        .result_valid             (result_valid),
        .result_bin               (result_bin),
        .result_tag               (result_tag)
    );

    // The magnitude stage gives a frame's bin 0, marked first, ahead of any
    // other bin after a core reset, as the reader's proofs show
    always @(posedge clk_core) begin
        rst_core_n <= !reset_request;
        if (!rst_core_n) begin
            started  <= 1'b1;
            in_frame <= 1'b0;
            loaded   <= 1'b0;
        end else begin
            if (in_valid && in_first) in_frame <= 1'b1;
            loaded <= compare_load;
        end
    end

    always @(*) begin
        if (in_valid && !in_first) assume (in_frame);
    end

    // Release 1.1 loads result valid with compare load and nothing else
    always @(*) begin
        if (started && rst_core_n) assert (result_valid == loaded);
    end

endmodule
