// ============================================================================
// rotation_decode_check.sv  Read rotation against its bin from reset
// ============================================================================

module rotation_decode_check (
    input logic clk_core,
    input logic clk_cfg
);

    // ------------------------------------------------------------------------
    // Design in functional mode
    // ------------------------------------------------------------------------

    (* anyseq *) wire         rst_core_n;
    (* anyseq *) wire         rst_cfg_n;
    (* anyseq *) wire         spec_valid;
    (* anyseq *) wire         spec_chirp_start;
    (* anyseq *) wire [2:0]   spec_pixel;
    (* anyseq *) wire [5:0]   spec_bin;
    (* anyseq *) wire [255:0] spec_data;
    (* anyseq *) wire         det_ready;
    (* anyseq *) wire         cfg_req;
    (* anyseq *) wire         cfg_write;
    (* anyseq *) wire [3:0]   cfg_addr;
    (* anyseq *) wire [31:0]  cfg_wdata;
    (* anyseq *) wire [8:0]   scan_in;

    linlithgow_bf u_design (
        .det_valid(),
        .det_data (),
        .cfg_ack  (),
        .cfg_rdata(),
        .scan_en  (1'b0),
        .test_mode(1'b0),
        .scan_out (),
        .*
    );

    // The run starts with the core reset asserted
    reg started = 1'b0;

    always @(posedge clk_core) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) assume (!rst_core_n);
    end

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------

    wire [8:0] capture_bin      = u_design.u_frame_reader.capture_bin;
    wire [7:0] capture_rotation = u_design.u_frame_reader.capture_rotation;

    // Checked in reset cycles too, because scan may leave any value
    always @(*) begin
        rotation_is_decode: assert (capture_rotation == 8'b1 << capture_bin[2:0]);
    end

endmodule
