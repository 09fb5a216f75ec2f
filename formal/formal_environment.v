// ============================================================================
// formal_environment.v  Clock and reset for the formal checks
// ============================================================================

module formal_environment (
    output reg clk,
    output reg rst_n
);

    // Clock from the solver step
    (* gclk *) wire solver_step;

    initial clk = 1'b0;

    always @(posedge solver_step) begin
        clk <= !clk;
    end

    // Reset in the first cycle and whenever the solver chooses. It is
    // asserted and released at a clock edge, as the reset synchronizer does.
    (* anyseq *) wire reset_request;

    initial rst_n = 1'b0;

    always @(posedge clk) begin
        rst_n <= !reset_request;
    end

endmodule
