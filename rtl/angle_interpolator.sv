// ============================================================================
// angle_interpolator.sv  Parabolic beam position with a 6-bit fraction
// ============================================================================

module angle_interpolator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [2:0]  in_beam,
    input  logic [18:0] in_left,
    input  logic [18:0] in_center,
    input  logic [18:0] in_right,
    input  logic [8:0]  in_bin,
    input  logic [10:0] in_tag,
    output logic        out_valid,
    output logic [47:0] out_record
);

    // Restoring division step
    function automatic logic [20:0] divide_step(input logic [20:0] partial, input logic [19:0] divisor);
        if (partial >= 21'(divisor)) begin
            return {1'b1, 20'(partial - 21'(divisor))};
        end
        return {1'b0, partial[19:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Valid flags and clock gate
    // ------------------------------------------------------------------------

    // One gate serves all five stages and stays open while any stage holds
    // a record. The stages therefore always advance together.
    logic [5:1] stage_valid;
    logic       stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[4:1], in_valid};
        end
    end

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (in_valid || stage_valid[4:1] != '0),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    assign out_valid = stage_valid[5];

    // ------------------------------------------------------------------------
    // Stage 1  numerator and denominator
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        negative;
        logic [2:0]  beam;
        logic [18:0] center;
        logic [8:0]  bin;
        logic [10:0] tag;
    } sideband_t;

    // A peak has center > left and center >= right. The denominator is then
    // at least 1 and never smaller than the numerator's magnitude.
    logic signed [19:0] numerator;
    logic [19:0]        denominator;

    assign numerator   = 20'(in_right) - 20'(in_left);
    assign denominator = {in_center, 1'b0} - 20'(in_left) - 20'(in_right);

    logic [19:0] stage1_remainder;
    logic [19:0] stage1_divisor;
    sideband_t   stage1_sideband;

    always_ff @(posedge stage_clk) begin
        stage1_remainder <= numerator[19] ? 20'(-numerator) : 20'(numerator);
        stage1_divisor   <= denominator;
        stage1_sideband  <= {numerator[19], in_beam, in_center, in_bin, in_tag};
    end

    // ------------------------------------------------------------------------
    // Stages 2 to 4  quotient bits 5 to 0
    // ------------------------------------------------------------------------

    logic [20:0] step5;
    logic [20:0] step4;
    logic [20:0] step3;
    logic [20:0] step2;
    logic [20:0] step1;
    logic        last_bit;

    logic [19:0] stage2_remainder;
    logic [19:0] stage2_divisor;
    logic [5:4]  stage2_quotient;
    sideband_t   stage2_sideband;

    assign step5 = divide_step({1'b0, stage1_remainder}, stage1_divisor);
    assign step4 = divide_step({step5[19:0], 1'b0}, stage1_divisor);

    always_ff @(posedge stage_clk) begin
        stage2_remainder <= step4[19:0];
        stage2_divisor   <= stage1_divisor;
        stage2_quotient  <= {step5[20], step4[20]};
        stage2_sideband  <= stage1_sideband;
    end

    logic [19:0] stage3_remainder;
    logic [19:0] stage3_divisor;
    logic [5:2]  stage3_quotient;
    sideband_t   stage3_sideband;

    assign step3 = divide_step({stage2_remainder, 1'b0}, stage2_divisor);
    assign step2 = divide_step({step3[19:0], 1'b0}, stage2_divisor);

    always_ff @(posedge stage_clk) begin
        stage3_remainder <= step2[19:0];
        stage3_divisor   <= stage2_divisor;
        stage3_quotient  <= {stage2_quotient, step3[20], step2[20]};
        stage3_sideband  <= stage2_sideband;
    end

    logic [5:0] stage4_quotient;
    sideband_t  stage4_sideband;

    assign step1    = divide_step({stage3_remainder, 1'b0}, stage3_divisor);
    assign last_bit = {step1[19:0], 1'b0} >= 21'(stage3_divisor);

    always_ff @(posedge stage_clk) begin
        stage4_quotient <= {stage3_quotient, step1[20], last_bit};
        stage4_sideband <= stage3_sideband;
    end

    // ------------------------------------------------------------------------
    // Stage 5  record
    // ------------------------------------------------------------------------

    logic [8:0] fraction;
    logic [8:0] position;

    assign fraction = stage4_sideband.negative ? -9'(stage4_quotient) : 9'(stage4_quotient);
    assign position = {stage4_sideband.beam, 6'b0} + fraction;

    always_ff @(posedge stage_clk) begin
        out_record <= {stage4_sideband.tag, stage4_sideband.center, position, stage4_sideband.bin};
    end

endmodule
