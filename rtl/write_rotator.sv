// ============================================================================
// write_rotator.sv  Pixel rotation of write lanes onto the banks
// ============================================================================

module write_rotator (
    input  logic [2:0]   write_pixel,
    input  logic [255:0] write_data,
    output logic [255:0] bank_write_data
);

    // Lane j goes to bank (j + pixel) mod 8
    for (genvar m = 0; m < 8; m++) begin : gen_bank
        logic [2:0] lane;

        assign lane = 3'(m) - write_pixel;
        assign bank_write_data[32*m +: 32] = write_data[32*lane +: 32];
    end

endmodule
