// ============================================================================
// wide_write_rotator.sv  Bin pairs of a write beat onto the wide banks
// ============================================================================

module wide_write_rotator (
    input  logic [2:0]   write_pixel,
    input  logic         write_group_odd,
    input  logic [255:0] write_data,
    output logic [7:0]   bank_write,
    output logic [511:0] bank_write_data
);

    // Pair m of the beat goes to bank (pixel + 4 x group + m) mod 8, so four
    // banks take a beat. A bank's word holds the two bins of its pair with
    // their bits interleaved, even bin on the even word bits.
    for (genvar m = 0; m < 8; m++) begin : gen_bank
        logic [2:0] offset;
        logic [1:0] pair;

        assign offset = 3'(m) - write_pixel - {write_group_odd, 2'b00};
        assign pair = offset[1:0];
        assign bank_write[m] = ~offset[2];

        for (genvar i = 0; i < 32; i++) begin : gen_bit
            assign bank_write_data[64*m + 2*i]     = write_data[64*pair + i];
            assign bank_write_data[64*m + 2*i + 1] = write_data[64*pair + 32 + i];
        end
    end

endmodule
