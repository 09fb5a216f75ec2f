// ============================================================================
// reset_synchronizer.sv  Asynchronous assert, synchronous release of a reset
// ============================================================================

module reset_synchronizer (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Bypass in test mode
    assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
