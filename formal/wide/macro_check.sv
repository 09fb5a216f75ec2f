// ============================================================================
// macro_check.sv  Abstract wide macro against the kit's model
// ============================================================================

module macro_check (
    input  logic        clk,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    input  logic [63:0] A_BM
);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    logic [2:0] watched_pixel;
    logic [8:0] watched_bin;
    logic [7:0] watched_address;

    wide_formal_environment u_environment (
        .clk          (clk),
        .rst_n        (),
        .watched_pixel(watched_pixel),
        .watched_bin  (watched_bin)
    );

    assign watched_address = {watched_pixel, watched_bin[8:4]};

    // ------------------------------------------------------------------------
    // Both models on the same pins
    // ------------------------------------------------------------------------

    logic [63:0] kit_data_out;
    logic [63:0] abstract_data_out;

    kit_sram_256x64 u_kit (
        .A_CLK      (clk),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DIN      (A_DIN),
        .A_DLY      (A_DLY),
        .A_DOUT     (kit_data_out),
        .A_BM       (A_BM),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (64'd0),
        .A_BIST_BM  (64'd0)
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist u_abstract (
        .A_CLK      (clk),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DIN      (A_DIN),
        .A_DLY      (A_DLY),
        .A_DOUT     (abstract_data_out),
        .A_BM       (A_BM),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (64'd0),
        .A_BIST_BM  (64'd0)
    );

    // The abstract macro watches one address and takes the kit's word for
    // any other, so every run of the kit's model is one of its runs
    logic [63:0] kit_watched_word;
    logic [63:0] kit_addressed_word;

    assign kit_watched_word = u_kit.i_SRAM_1P_behavioral_bm_bist.memory[watched_address];
    assign kit_addressed_word = u_kit.i_SRAM_1P_behavioral_bm_bist.memory[A_ADDR];

    always_comb begin
        assume (u_abstract.watched_address == watched_address);
        if (A_ADDR != watched_address) begin
            assume (u_abstract.other_word == kit_addressed_word);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Both start with the same unknown word and output
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (started) begin
            assert (u_abstract.watched_word == kit_watched_word);
            assert (abstract_data_out == kit_data_out);
        end else begin
            assume (u_abstract.watched_word == kit_watched_word);
            assume (abstract_data_out == kit_data_out);
        end
    end

endmodule
