// ============================================================================
// wide_frame_reader.sv  Readout sequencing and sideband for wide banks
// ============================================================================

module wide_frame_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        frame_done,
    input  logic        frame_set,
    input  logic [10:0] frame_tag,
    input  logic [7:0]  cfar_scale,
    input  logic [18:0] magnitude_threshold,
    input  logic [21:0] noise_floor,

    output logic        read_valid,
    output logic        read_set,
    output logic [8:0]  read_bin,
    output logic        busy,

    output logic        capture_valid,
    output logic        capture_set,
    output logic [8:0]  capture_bin,
    output logic        capture_first,
    output logic [7:0]  capture_rotation,

    output logic [10:0] held_tag,
    output logic [7:0]  held_scale,
    output logic [18:0] held_magnitude_threshold,
    output logic [21:0] held_noise_floor
);

    // ------------------------------------------------------------------------
    // Read sequencing
    // ------------------------------------------------------------------------

    // Bin 0 is requested in the frame_done cycle itself and the counter
    // carries bins 1 to 511, so frames back to back leave no gap.
    logic       reading;
    logic       reading_set;
    logic [8:0] bin_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            reading_set <= 1'b0;
            bin_count <= 9'd0;
        end else if (frame_done) begin
            reading <= 1'b1;
            reading_set <= frame_set;
            bin_count <= 9'd1;
        end else if (reading) begin
            if (bin_count == 9'd511) begin
                reading <= 1'b0;
                bin_count <= 9'd0;
            end else begin
                bin_count <= bin_count + 9'd1;
            end
        end
    end

    assign read_valid = frame_done | reading;
    assign read_set = frame_done ? frame_set : reading_set;
    assign read_bin = bin_count;
    assign busy = read_valid;

    // A new frame can only complete after the readout of the last one
    logic in_reset;

    assign in_reset = ~rst_n;

    overlapping_frame: assert property (
        @(posedge clk) disable iff (in_reset) !(frame_done && reading)
    );

    // ------------------------------------------------------------------------
    // Sideband pipeline
    // ------------------------------------------------------------------------

    // The stages follow the bank input register, the SRAM read and the
    // capture register.
    logic       request_valid;
    logic       request_set;
    logic [8:0] request_bin;
    logic       pending_valid;
    logic       pending_set;
    logic [8:0] pending_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            pending_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            request_valid <= read_valid;
            pending_valid <= request_valid;
            capture_valid <= pending_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_set <= read_set;
        request_bin <= read_bin;
        pending_set <= request_set;
        pending_bin <= request_bin;
        capture_set <= pending_set;
    end

    assign capture_first = (capture_bin == 9'd0);

    // Rotation decoded a clock ahead
    // Both bins of pair k come from bank (p + k) mod 8, so the rotation
    // follows bits 3:1 of the bin. capture_rotation must equal the decode of
    // capture_bin in every cycle, also in reset and after scan, so both take
    // the core reset to bin 0. capture_bin is read only with capture_valid,
    // which the reset clears.
    logic [7:0] pending_rotation;

    assign pending_rotation = 8'b1 << pending_bin[3:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_bin <= 9'd0;
            capture_rotation <= 8'b1;
        end else begin
            capture_bin <= pending_bin;
            capture_rotation <= pending_rotation;
        end
    end

    // ------------------------------------------------------------------------
    // Frame settings
    // ------------------------------------------------------------------------

    logic settings_clk;

    clock_gate u_settings_gate (
        .clk        (clk),
        .enable     (frame_done),
        .test_enable(scan_en),
        .gated_clk  (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        held_tag <= frame_tag;
        held_scale <= cfar_scale;
        held_magnitude_threshold <= magnitude_threshold;
        held_noise_floor <= noise_floor;
    end

endmodule
