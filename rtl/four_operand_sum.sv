// ============================================================================
// four_operand_sum.sv  Sum of four operands with one carry chain
// ============================================================================

module four_operand_sum #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    input  logic [WIDTH-1:0] d,
    input  logic             subtract,
    output logic [WIDTH-1:0] sum
);

    // Subtraction inverts c and d, and the two increments take the free
    // lowest place of each row's carries
    logic [WIDTH-1:0] second_c;
    logic [WIDTH-1:0] second_d;
    logic [WIDTH-1:0] first_sum;
    logic [WIDTH-1:0] first_carry;
    logic [WIDTH-1:0] final_sum;
    logic [WIDTH-1:0] final_carry;

    assign second_c = c ^ {WIDTH{subtract}};
    assign second_d = d ^ {WIDTH{subtract}};

    carry_save_adder #(.WIDTH(WIDTH)) u_first_row (
        .a       (a),
        .b       (b),
        .c       (second_c),
        .carry_in(subtract),
        .sum     (first_sum),
        .carry   (first_carry)
    );

    carry_save_adder #(.WIDTH(WIDTH)) u_final_row (
        .a       (first_sum),
        .b       (first_carry),
        .c       (second_d),
        .carry_in(subtract),
        .sum     (final_sum),
        .carry   (final_carry)
    );

    assign sum = final_sum + final_carry;

endmodule
