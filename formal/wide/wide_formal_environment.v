// ============================================================================
// wide_formal_environment.v  Reset and watched cell for the wide checks
// ============================================================================

module wide_formal_environment (
    input  wire       clk,
    output reg        rst_n,
    output wire [2:0] watched_pixel,
    output wire [8:0] watched_bin
);

    // Reset in the first cycle and whenever the solver chooses. It is
    // asserted and released at a clock edge, as the reset synchronizer does.
    (* anyseq *) wire reset_request;

    initial rst_n = 1'b0;

    always @(posedge clk) begin
        rst_n <= !reset_request;
    end

    // Cell watched by the capture check
    (* anyconst *) reg [2:0] chosen_pixel;
    (* anyconst *) reg [8:0] chosen_bin;

    assign watched_pixel = chosen_pixel;
    assign watched_bin = chosen_bin;

endmodule
