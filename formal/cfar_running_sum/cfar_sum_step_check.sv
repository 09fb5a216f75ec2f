// ============================================================================
// cfar_sum_step_check.sv  One clock of the running sum and level
// ============================================================================

module cfar_sum_step_check (
    input logic [189:0] entries,
    input logic [18:0]  in_magnitude,
    input logic         sum_load,
    input logic [21:0]  noise_floor,
    input logic [21:0]  reference_level
);

    localparam int CELLS = 10;
    localparam int WIDTH = 19;

    // Write positions in Johnson order from the core reset, the first in the
    // low bits
    localparam logic [5*CELLS-1:0] POSITIONS = {5'b10000, 5'b11000, 5'b11100, 5'b11110, 5'b11111,
                                                5'b01111, 5'b00111, 5'b00011, 5'b00001, 5'b00000};

    // ------------------------------------------------------------------------
    // One case for each write position
    // ------------------------------------------------------------------------

    // The position is a constant in each case, so every ring select folds
    // away and the solver is left with sums over named entries, which its
    // word-level arithmetic puts in one order. A free position would leave
    // the adder trees to the bit-level search, which does not end. Ports
    // left open are free in each copy on its own.
    for (genvar k = 0; k < CELLS; k++) begin : gen_position
        logic [WIDTH*CELLS-1:0] cells;
        logic [21:0]            cell_sum;

        // Window cell i sits 9 - i entries after the selected one
        for (genvar i = 0; i < CELLS; i++) begin : gen_cell
            assign cells[WIDTH*i +: WIDTH] = entries[WIDTH*((k + 9 - i) % CELLS) +: WIDTH];
        end

        assign cell_sum = 22'(cells[WIDTH*0 +: WIDTH]) + 22'(cells[WIDTH*1 +: WIDTH])
                        + 22'(cells[WIDTH*2 +: WIDTH]) + 22'(cells[WIDTH*6 +: WIDTH])
                        + 22'(cells[WIDTH*7 +: WIDTH]) + 22'(cells[WIDTH*8 +: WIDTH])
                        + 22'(cells[WIDTH*9 +: WIDTH]);

        // Shift register holding the same ten cells
        logic [21:0] shift_level_next;

        cfar_beam_shift u_shift (
            .in_valid            (1'b0),
            .in_magnitude        (in_magnitude),
            .sum_load            (sum_load),
            .noise_floor         (noise_floor),
            .\window[0].q        (cells[WIDTH*0 +: WIDTH]),
            .\window[1].q        (cells[WIDTH*1 +: WIDTH]),
            .\window[2].q        (cells[WIDTH*2 +: WIDTH]),
            .\window[3].q        (cells[WIDTH*3 +: WIDTH]),
            .\window[4].q        (cells[WIDTH*4 +: WIDTH]),
            .\window[5].q        (cells[WIDTH*5 +: WIDTH]),
            .\window[6].q        (cells[WIDTH*6 +: WIDTH]),
            .\window[7].q        (cells[WIDTH*7 +: WIDTH]),
            .\window[8].q        (cells[WIDTH*8 +: WIDTH]),
            .\window[9].q        (cells[WIDTH*9 +: WIDTH]),
            .\reference_level.q  (reference_level),
            .\reference_level.d  (shift_level_next)
        );

        // Idle and valid bin
        for (genvar valid = 0; valid < 2; valid++) begin : gen_valid
            localparam int NEXT = (k + valid) % CELLS;

            logic [4:0]             position_next;
            logic [WIDTH*CELLS-1:0] entries_next;
            logic [21:0]            sum_next;
            logic [21:0]            level_next;
            logic [21:0]            next_cell_sum;

            cfar_beam u_running (
                .in_valid            (valid == 1),
                .in_magnitude        (in_magnitude),
                .sum_load            (sum_load),
                .noise_floor         (noise_floor),
                .\position.q         (POSITIONS[5*k +: 5]),
                .\entries.q          (entries),
                .\running_sum.q      (cell_sum),
                .\reference_level.q  (reference_level),
                .\position.d         (position_next),
                .\entries.d          (entries_next),
                .\running_sum.d      (sum_next),
                .\reference_level.d  (level_next)
            );

            // Cells 0 to 2 and 6 to 9 after this clock
            assign next_cell_sum = 22'(entries_next[WIDTH*((NEXT + 9) % CELLS) +: WIDTH])
                                 + 22'(entries_next[WIDTH*((NEXT + 8) % CELLS) +: WIDTH])
                                 + 22'(entries_next[WIDTH*((NEXT + 7) % CELLS) +: WIDTH])
                                 + 22'(entries_next[WIDTH*((NEXT + 3) % CELLS) +: WIDTH])
                                 + 22'(entries_next[WIDTH*((NEXT + 2) % CELLS) +: WIDTH])
                                 + 22'(entries_next[WIDTH*((NEXT + 1) % CELLS) +: WIDTH])
                                 + 22'(entries_next[WIDTH*NEXT +: WIDTH]);

            always_comb begin
                assert (position_next == POSITIONS[5*NEXT +: 5]);
                assert (sum_next == next_cell_sum);
                assert (level_next == shift_level_next);
            end
        end
    end

endmodule
