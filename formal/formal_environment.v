// ============================================================================
// formal_environment.v  Clock, reset and free choices for the formal check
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

    // Reset during the first cycle only
    initial rst_n = 1'b0;

    always @(posedge clk) begin
        rst_n <= 1'b1;
    end

    // Watched cell of the reference memory
    (* anyconst *) reg [2:0] chosen_pixel;
    (* anyconst *) reg [8:0] chosen_bin;

    assign watched_pixel = chosen_pixel;
    assign watched_bin = chosen_bin;

endmodule
