// ============================================================================
// carry_save_adder.sv  Full adder row without carry propagation
// ============================================================================

module carry_save_adder #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    // sum + carry equals a + b + c + carry_in modulo 2^WIDTH. The carries
    // move up one place, which leaves the lowest place for carry_in.
    logic [WIDTH-1:0] majority;

    assign sum      = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);
    assign carry    = {majority[WIDTH-2:0], carry_in};

endmodule
