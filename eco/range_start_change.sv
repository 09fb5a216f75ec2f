// ============================================================================
// range_start_change.sv  Range start logic on release 1.1's nets
// ============================================================================

module range_start_change (
    input  logic       clk_core,
    input  logic       core_reset_n,
    input  logic       scan_en,
    input  logic       scan_link,
    input  logic       logic_one,
    input  logic       logic_zero,

    input  logic       access_valid,
    input  logic       access_write,
    input  logic [3:0] access_address,
    input  logic [8:0] access_write_data,
    input  logic [8:0] read_data,
    output logic [8:0] read_data_next,

    input  logic       settings_load,
    input  logic [8:0] sum_bin,
    input  logic       compare_load,
    output logic       result_valid_next
);

    localparam int BITS   = 9;
    localparam int GROUPS = 5;

    logic              word_8;
    logic              not_word_8;
    logic              range_start_load;
    logic              register_load;
    logic [BITS-1:0]   range_start;
    logic [BITS-1:0]   range_start_copy;
    logic [GROUPS-1:0] register_clk;
    logic [GROUPS-1:0] copy_clk;

    // ------------------------------------------------------------------------
    // Word 8 decode
    // ------------------------------------------------------------------------

    assign word_8           = access_address == 4'd8;
    assign not_word_8       = !word_8;
    assign range_start_load = access_valid & access_write & word_8;

    // ------------------------------------------------------------------------
    // Register and per-frame copy
    // ------------------------------------------------------------------------

    // The load enable reaches five groups around the register port
    sg13g2_buf_2 u_register_load (.A(range_start_load), .X(register_load));

    // Each gate clocks the two flops of its own spare group, because one gate
    // for all nine would drive a clock net across the core.
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        sg13g2_slgcp_1 u_register_gate (
            .GATE(register_load),
            .SCE (scan_en),
            .CLK (clk_core),
            .GCLK(register_clk[g])
        );

        sg13g2_slgcp_1 u_copy_gate (
            .GATE(settings_load),
            .SCE (scan_en),
            .CLK (clk_core),
            .GCLK(copy_clk[g])
        );
    end

    // The scan inputs are stitched into the chains by the layout script
    for (genvar i = 0; i < BITS; i++) begin : gen_bit
        sg13g2_sdfrbpq_1 u_register (
            .D      (access_write_data[i]),
            .SCD    (scan_link),
            .SCE    (scan_en),
            .CLK    (register_clk[i/2]),
            .RESET_B(core_reset_n),
            .Q      (range_start[i])
        );

        sg13g2_sdfrbpq_1 u_copy (
            .D      (range_start[i]),
            .SCD    (scan_link),
            .SCE    (scan_en),
            .CLK    (copy_clk[i/2]),
            .RESET_B(logic_one),
            .Q      (range_start_copy[i])
        );
    end

    // ------------------------------------------------------------------------
    // Read-back and result valid
    // ------------------------------------------------------------------------

    // Each group holds one AND-OR gate, and the read multiplexer's last gates
    // are weak, so four bits share the functions of one group near them:
    // read data OR (word 8 AND bit), in four forms.
    for (genvar i = 0; i < BITS; i++) begin : gen_read
        logic first;
        logic second;

        if (i % 4 == 0) begin : gen_and_or
            sg13g2_a21oi_1 u_and_or (.A1(word_8), .A2(range_start[i]), .B1(read_data[i]), .Y(first));
            sg13g2_inv_1   u_output (.A(first), .Y(read_data_next[i]));
        end else if (i % 4 == 1) begin : gen_exclusive
            // Word 8 itself reads 0 from the release 1.1 multiplexer
            sg13g2_nand2_1 u_select (.A(range_start[i]), .B(word_8), .Y(first));
            sg13g2_xnor2_1 u_output (.A(read_data[i]), .B(first), .Y(read_data_next[i]));
        end else if (i % 4 == 2) begin : gen_or_and
            sg13g2_inv_1   u_bit    (.A(range_start[i]), .Y(first));
            sg13g2_nor2_1  u_data   (.A(read_data[i]), .B(logic_zero), .Y(second));
            sg13g2_o21ai_1 u_output (.A1(first), .A2(not_word_8), .B1(second), .Y(read_data_next[i]));
        end else begin : gen_and_or_one
            sg13g2_a22oi_1 u_and_or (.A1(range_start[i]), .A2(word_8), .B1(read_data[i]), .B2(logic_one), .Y(first));
            sg13g2_nand2_1 u_output (.A(first), .B(first), .Y(read_data_next[i]));
        end
    end

    assign result_valid_next = compare_load & (sum_bin >= range_start_copy);

endmodule
