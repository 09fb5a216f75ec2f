// ============================================================================
// bank_array.sv  Eight bank pairs with their macro pins brought out
// ============================================================================

module bank_array (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  write_valid,
    input  logic                  write_set,
    input  logic [8:0]            write_address,
    input  logic [255:0]          bank_write_data,
    input  logic                  read_valid,
    input  logic                  read_set,
    input  logic [8:0]            read_bin,
    output logic [255:0]          capture_a,
    output logic [255:0]          capture_b,
    output logic [7:0][1:0]       macro_write,
    output logic [7:0][1:0]       macro_read,
    output logic [7:0][1:0][8:0]  macro_address,
    output logic [7:0][1:0][31:0] macro_data_in,
    output logic [7:0][1:0][31:0] macro_data_out
);

    // Set A in index 0 and set B in index 1
    for (genvar m = 0; m < 8; m++) begin : gen_bank
        bank_pair #(
            .BANK(m)
        ) u_bank_pair (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .write_valid  (write_valid),
            .write_set    (write_set),
            .write_address(write_address),
            .write_data   (bank_write_data[32*m +: 32]),
            .read_valid   (read_valid),
            .read_set     (read_set),
            .read_bin     (read_bin),
            .capture_a    (capture_a[32*m +: 32]),
            .capture_b    (capture_b[32*m +: 32])
        );

        assign macro_write[m][0] = u_bank_pair.u_sram_a.u_macro.A_MEN & u_bank_pair.u_sram_a.u_macro.A_WEN;
        assign macro_write[m][1] = u_bank_pair.u_sram_b.u_macro.A_MEN & u_bank_pair.u_sram_b.u_macro.A_WEN;
        assign macro_read[m][0] = u_bank_pair.u_sram_a.u_macro.A_MEN & u_bank_pair.u_sram_a.u_macro.A_REN;
        assign macro_read[m][1] = u_bank_pair.u_sram_b.u_macro.A_MEN & u_bank_pair.u_sram_b.u_macro.A_REN;
        assign macro_address[m][0] = u_bank_pair.u_sram_a.u_macro.A_ADDR;
        assign macro_address[m][1] = u_bank_pair.u_sram_b.u_macro.A_ADDR;
        assign macro_data_in[m][0] = u_bank_pair.u_sram_a.u_macro.A_DIN;
        assign macro_data_in[m][1] = u_bank_pair.u_sram_b.u_macro.A_DIN;
        assign macro_data_out[m][0] = u_bank_pair.u_sram_a.u_macro.A_DOUT;
        assign macro_data_out[m][1] = u_bank_pair.u_sram_b.u_macro.A_DOUT;
    end

endmodule
