// ============================================================================
// peak_select.sv  Local maxima across beams and interpolator assignment
// ============================================================================

module peak_select #(
    parameter int INTERPOLATORS = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        result_valid,
    input  logic [8:0]                  result_bin,
    input  logic [10:0]                 result_tag,
    input  logic [7:0]                  detect,
    input  logic [151:0]                magnitudes,
    output logic [INTERPOLATORS-1:0]    slot_valid,
    output logic [3*INTERPOLATORS-1:0]  slot_beam,
    output logic [19*INTERPOLATORS-1:0] slot_left,
    output logic [19*INTERPOLATORS-1:0] slot_center,
    output logic [19*INTERPOLATORS-1:0] slot_right,
    output logic [8:0]                  slot_bin,
    output logic [10:0]                 slot_tag,
    output logic [2:0]                  peak_drops
);

    // ------------------------------------------------------------------------
    // Peaks
    // ------------------------------------------------------------------------

    logic [18:0] magnitude [8];
    logic [7:0]  peak;
    logic [2:0]  rank      [8];
    logic [2:0]  peak_count;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            magnitude[k] = magnitudes[19*k +: 19];
        end
        peak_count = '0;
        for (int k = 0; k < 8; k++) begin
            peak[k]    = result_valid && detect[k] && magnitude[k] > magnitude[(k+7)%8] && magnitude[k] >= magnitude[(k+1)%8];
            rank[k]    = peak_count;
            peak_count = peak_count + 3'(peak[k]);
        end
    end

    // ------------------------------------------------------------------------
    // Slot assignment in beam order
    // ------------------------------------------------------------------------

    logic [INTERPOLATORS-1:0]    next_valid;
    logic [3*INTERPOLATORS-1:0]  next_beam;
    logic [19*INTERPOLATORS-1:0] next_left;
    logic [19*INTERPOLATORS-1:0] next_center;
    logic [19*INTERPOLATORS-1:0] next_right;
    logic [2:0]                  next_drops;

    // Peak ranks are distinct, which lets the slot selections merge by OR
    logic select [INTERPOLATORS][8];

    always_comb begin
        next_valid  = '0;
        next_beam   = '0;
        next_left   = '0;
        next_center = '0;
        next_right  = '0;
        for (int s = 0; s < INTERPOLATORS; s++) begin
            for (int k = 0; k < 8; k++) begin
                select[s][k]            = peak[k] && rank[k] == 3'(s);
                next_valid[s]           = next_valid[s] | select[s][k];
                next_beam[3*s +: 3]     = next_beam[3*s +: 3] | ({3{select[s][k]}} & 3'(k));
                next_left[19*s +: 19]   = next_left[19*s +: 19] | ({19{select[s][k]}} & magnitude[(k+7)%8]);
                next_center[19*s +: 19] = next_center[19*s +: 19] | ({19{select[s][k]}} & magnitude[k]);
                next_right[19*s +: 19]  = next_right[19*s +: 19] | ({19{select[s][k]}} & magnitude[(k+1)%8]);
            end
        end
        next_drops = peak_count > 3'(INTERPOLATORS) ? peak_count - 3'(INTERPOLATORS) : 3'd0;
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic slot_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            peak_drops <= '0;
        end else begin
            slot_valid <= next_valid;
            peak_drops <= next_drops;
        end
    end

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (|peak),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_beam   <= next_beam;
        slot_left   <= next_left;
        slot_center <= next_center;
        slot_right  <= next_right;
        slot_bin    <= result_bin;
        slot_tag    <= result_tag;
    end

endmodule
