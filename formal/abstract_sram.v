// ============================================================================
// abstract_sram.v  Abstract SRAM macro for the formal checks
// ============================================================================

// The macro keeps only the word at watched_address, which the end-to-end
// check ties to its own cell. A read of any other address returns a free
// word, and the other checks leave watched_address free as well.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    // Left undriven, so the solver picks them anew in every step
    wire [8:0]  watched_address;
    wire [31:0] other_word;

    reg  [31:0] watched_word;
    reg  [31:0] read_word;
    wire        hit = (A_ADDR == watched_address);

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN && hit) begin
            watched_word <= A_DIN;
        end
        if (A_MEN && A_REN) begin
            read_word <= hit ? watched_word : other_word;
        end
    end

    assign A_DOUT = read_word;

    // Pins that the wrapper holds constant
    always @(posedge A_CLK) begin
        assert (A_DLY == 1'b1);
        assert (A_BIST_EN == 1'b0);
        assert (A_BM == 32'hffff_ffff);
        assert (!(A_MEN && A_WEN && A_REN));
    end

endmodule
