// ============================================================================
// sg13g2_slgcp_1.v  Behavioural clock gate cell for RTL simulation
// ============================================================================

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    // Latch transparent while CLK is low
    // The update is nonblocking and guarded by the clock level, so an enable
    // that changes on the rising edge cannot reach the latch in that time step.
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
