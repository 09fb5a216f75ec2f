// ============================================================================
// abstract_sram_256x64.v  Abstract 256x64 SRAM macro for the formal checks
// ============================================================================

// The macro keeps only the word at watched_address, which a check may tie
// to its own cell. Any other address holds a free word, picked anew at each
// access. A_DOUT changes as in the kit's model: on a read, and on a write
// only while A_REN is high, when it takes the word just written.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    // Left undriven, so the solver picks them in every step
    wire [7:0]  watched_address;
    wire [63:0] other_word;

    reg  [63:0] watched_word;
    reg  [63:0] read_word;
    wire        hit = (A_ADDR == watched_address);
    wire [63:0] stored_word = hit ? watched_word : other_word;
    wire [63:0] merged_word = (stored_word & ~A_BM) | (A_DIN & A_BM);

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            if (hit) begin
                watched_word <= merged_word;
            end
            if (A_REN) begin
                read_word <= merged_word;
            end
        end else if (A_MEN && A_REN) begin
            read_word <= stored_word;
        end
    end

    assign A_DOUT = read_word;

    // The BIST port is not modelled, so it must stay off
    always @(posedge A_CLK) begin
        assert (A_BIST_EN == 1'b0);
    end

endmodule
