// ============================================================================
// frame_model.sv  Reference frame rules for the formal checks
// ============================================================================

module frame_model (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         spec_valid,
    input  logic         spec_chirp_start,
    input  logic [2:0]   spec_pixel,
    input  logic [5:0]   spec_bin,
    input  logic [255:0] spec_data,
    input  logic         enable,
    output logic         seen_valid,
    output logic         seen_chirp_start,
    output logic [8:0]   seen_position,
    output logic [255:0] seen_data,
    output logic         model_in_frame,
    output logic [8:0]   model_count,
    output logic [10:0]  model_chirps,
    output logic [10:0]  model_tag,
    output logic         model_set,
    output logic         model_start,
    output logic         model_accept,
    output logic         model_complete,
    output logic         model_drop
);

    // Input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
        end else begin
            seen_valid <= spec_valid;
        end
        seen_chirp_start <= spec_chirp_start;
        seen_position <= {spec_pixel, spec_bin};
        seen_data <= spec_data;
    end

    // Beat rules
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
    end

    // Frame state and write set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            model_in_frame <= 1'b0;
            model_count <= 9'd0;
            model_chirps <= 11'd0;
            model_set <= 1'b0;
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
            if (model_complete) begin
                model_set <= !model_set;
            end
        end
    end

endmodule
