// ============================================================================
// spectra_writer.sv  Spectra input register, frame tracking and write request
// ============================================================================

module spectra_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         spec_valid,
    input  logic         spec_chirp_start,
    input  logic [2:0]   spec_pixel,
    input  logic [5:0]   spec_bin,
    input  logic [255:0] spec_data,
    input  logic         enable,

    output logic         write_valid,
    output logic         write_set,
    output logic [2:0]   write_pixel,
    output logic [8:0]   write_address,
    output logic [255:0] write_data,

    output logic         frame_done,
    output logic         frame_set,
    output logic [10:0]  frame_tag,
    output logic         frame_drop
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // The range FFT abuts the west edge, so every spec_* port goes straight
    // into a flop. spec_valid drives the gate enable without logic.
    logic         beat_valid;
    logic         beat_chirp_start;
    logic [2:0]   beat_pixel;
    logic [5:0]   beat_bin;
    logic [255:0] beat_data;
    logic         input_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= spec_valid;
        end
    end

    clock_gate u_input_gate (
        .clk        (clk),
        .enable     (spec_valid),
        .test_enable(scan_en),
        .gated_clk  (input_clk)
    );

    always_ff @(posedge input_clk) begin
        beat_chirp_start <= spec_chirp_start;
        beat_pixel <= spec_pixel;
        beat_bin <= spec_bin;
        beat_data <= spec_data;
    end

    // ------------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------------

    logic        in_frame;
    logic [8:0]  beat_count;
    logic [10:0] chirp_count;
    logic [10:0] current_tag;
    logic        position_match;
    logic        start_position;
    logic        frame_start;
    logic        frame_continue;
    logic        frame_last;
    logic        drop;

    assign position_match = ({beat_pixel, beat_bin} == beat_count);
    assign start_position = ({beat_pixel, beat_bin} == 9'd0);

    assign frame_start = beat_valid & beat_chirp_start & enable & start_position;
    assign frame_continue = beat_valid & ~beat_chirp_start & in_frame & position_match;
    assign frame_last = frame_continue & (beat_count == 9'd511);

    // A chirp start inside a frame drops it even when it starts the next one
    always_comb begin
        if (in_frame) begin
            drop = beat_valid & (beat_chirp_start | ~position_match);
        end else begin
            drop = beat_valid & beat_chirp_start & enable & ~start_position;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            beat_count <= 9'd0;
            write_set <= 1'b0;
        end else if (frame_start) begin
            in_frame <= 1'b1;
            beat_count <= 9'd1;
        end else if (frame_last) begin
            in_frame <= 1'b0;
            beat_count <= 9'd0;
            write_set <= ~write_set;
        end else if (frame_continue) begin
            beat_count <= beat_count + 9'd1;
        end else if (drop) begin
            in_frame <= 1'b0;
            beat_count <= 9'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Chirp tag and frame set
    // ------------------------------------------------------------------------

    // These registers change only at a chirp start or at the end of a frame,
    // so they share a gate that opens for those beats alone.
    logic tag_load;
    logic tag_clk;

    assign tag_load = (beat_valid & beat_chirp_start) | frame_last;

    clock_gate u_tag_gate (
        .clk        (clk),
        .enable     (tag_load),
        .test_enable(scan_en),
        .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            chirp_count <= 11'd0;
            frame_set <= 1'b0;
        end else begin
            if (beat_valid & beat_chirp_start) begin
                chirp_count <= chirp_count + 11'd1;
            end
            if (frame_last) begin
                frame_set <= write_set;
            end
        end
    end

    always_ff @(posedge tag_clk) begin
        if (frame_start) begin
            current_tag <= chirp_count;
        end
        if (frame_last) begin
            frame_tag <= current_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Write request
    // ------------------------------------------------------------------------

    assign write_valid = frame_start | frame_continue;
    assign write_pixel = beat_pixel;
    assign write_address = {beat_pixel, beat_bin};
    assign write_data = beat_data;

    // ------------------------------------------------------------------------
    // Frame events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
            frame_drop <= 1'b0;
        end else begin
            frame_done <= frame_last;
            frame_drop <= drop;
        end
    end

endmodule
