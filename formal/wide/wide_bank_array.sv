// ============================================================================
// wide_bank_array.sv  Wide write rotator and bank pairs, pins brought out
// ============================================================================

module wide_bank_array (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  write_valid,
    input  logic                  write_set,
    input  logic [2:0]            write_pixel,
    input  logic [8:0]            write_address,
    input  logic [255:0]          write_data,
    input  logic                  read_valid,
    input  logic                  read_set,
    input  logic [8:0]            read_bin,
    output logic [255:0]          capture_a,
    output logic [255:0]          capture_b,
    output logic [7:0][1:0]       macro_write,
    output logic [7:0][1:0]       macro_read,
    output logic [7:0][1:0][7:0]  macro_address,
    output logic [7:0][1:0][63:0] macro_data_in,
    output logic [7:0][1:0][63:0] macro_data_out
);

    // Wired as in the wide top level
    logic [7:0]   bank_write;
    logic [511:0] bank_write_data;

    wide_write_rotator u_write_rotator (
        .write_pixel    (write_pixel),
        .write_group_odd(write_address[0]),
        .write_data     (write_data),
        .bank_write     (bank_write),
        .bank_write_data(bank_write_data)
    );

    // Set A in index 0 and set B in index 1. A read is an access with A_REN
    // high and A_WEN low.
    for (genvar m = 0; m < 8; m++) begin : gen_bank
        wide_bank_pair #(
            .BANK(m)
        ) u_bank_pair (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .write_valid  (write_valid),
            .write_set    (write_set),
            .write_bank   (bank_write[m]),
            .write_address({write_address[8:6], write_address[5:1]}),
            .write_data   (bank_write_data[64*m +: 64]),
            .read_valid   (read_valid),
            .read_set     (read_set),
            .read_bin     (read_bin),
            .capture_a    (capture_a[32*m +: 32]),
            .capture_b    (capture_b[32*m +: 32])
        );

        assign macro_write[m][0] = u_bank_pair.u_sram_a.u_macro.A_MEN & u_bank_pair.u_sram_a.u_macro.A_WEN;
        assign macro_write[m][1] = u_bank_pair.u_sram_b.u_macro.A_MEN & u_bank_pair.u_sram_b.u_macro.A_WEN;
        assign macro_read[m][0] = u_bank_pair.u_sram_a.u_macro.A_MEN & u_bank_pair.u_sram_a.u_macro.A_REN & ~u_bank_pair.u_sram_a.u_macro.A_WEN;
        assign macro_read[m][1] = u_bank_pair.u_sram_b.u_macro.A_MEN & u_bank_pair.u_sram_b.u_macro.A_REN & ~u_bank_pair.u_sram_b.u_macro.A_WEN;
        assign macro_address[m][0] = u_bank_pair.u_sram_a.u_macro.A_ADDR;
        assign macro_address[m][1] = u_bank_pair.u_sram_b.u_macro.A_ADDR;
        assign macro_data_in[m][0] = u_bank_pair.u_sram_a.u_macro.A_DIN;
        assign macro_data_in[m][1] = u_bank_pair.u_sram_b.u_macro.A_DIN;
        assign macro_data_out[m][0] = u_bank_pair.u_sram_a.u_macro.A_DOUT;
        assign macro_data_out[m][1] = u_bank_pair.u_sram_b.u_macro.A_DOUT;
    end

endmodule
