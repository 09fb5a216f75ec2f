// ============================================================================
// formal_environment.v  Clock and reset for the formal checks
// ============================================================================

module formal_environment (
    output reg        clk,
    output reg        rst_n,
    output wire [2:0] watched_pixel,
    output wire [8:0] watched_bin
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

    // Cell watched by the end-to-end check
    (* anyconst *) reg [2:0] chosen_pixel;
    (* anyconst *) reg [8:0] chosen_bin;

    assign watched_pixel = chosen_pixel;
    assign watched_bin = chosen_bin;

endmodule
