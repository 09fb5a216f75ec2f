// ============================================================================
// cfar_running_sum_check.sv  Running-sum CFAR beam against the shift register
// ============================================================================

module cfar_running_sum_check (
    input logic clk
);

    localparam int CELLS = 10;

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    // The core reset may be asserted or released in any cycle. The run starts
    // in reset, because the shift register has none and the running sum is
    // only defined from one.
    (* anyseq *) wire rst_n;

    always @(*) begin
        if (!started) assume (!rst_n);
    end

    (* anyseq *) wire        next_valid;
    (* anyseq *) wire        next_sum_load;
    (* anyseq *) wire [18:0] next_magnitude;
    (* anyseq *) wire [7:0]  scale;
    (* anyseq *) wire [18:0] magnitude_threshold;
    (* anyseq *) wire [21:0] noise_floor;

    reg        in_valid;
    reg        sum_load;
    reg        compare_load;
    reg [18:0] in_magnitude;
    reg [3:0]  filled;

    // Valid and sum load come from reset flops, and compare load follows sum
    // load as in the CFAR control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid     <= 1'b0;
            sum_load     <= 1'b0;
            compare_load <= 1'b0;
            filled       <= 4'd0;
        end else begin
            in_valid     <= next_valid;
            sum_load     <= next_sum_load;
            compare_load <= sum_load;
            if (in_valid && filled < 4'(CELLS)) filled <= filled + 4'd1;
        end
    end

    always @(posedge clk) begin
        in_magnitude <= next_magnitude;
    end

    // A sum is loaded only for bin 10 and up, so ten bins of the frame have
    // entered the window since the core reset
    always @(*) begin
        if (sum_load) assume (filled == 4'(CELLS));
    end

    // ------------------------------------------------------------------------
    // Both beams
    // ------------------------------------------------------------------------

    // The outputs are left open, so the decision stage and its product drop
    // out of this model. The decision check covers that stage.
    cfar_beam_shift u_shift (
        .clk                (clk),
        .scan_en            (1'b0),
        .in_valid           (in_valid),
        .in_magnitude       (in_magnitude),
        .sum_load           (sum_load),
        .compare_load       (compare_load),
        .scale              (scale),
        .magnitude_threshold(magnitude_threshold),
        .noise_floor        (noise_floor),
        .detect             (),
        .cut_magnitude      ()
    );

    cfar_beam u_running (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .in_valid           (in_valid),
        .in_magnitude       (in_magnitude),
        .sum_load           (sum_load),
        .compare_load       (compare_load),
        .scale              (scale),
        .magnitude_threshold(magnitude_threshold),
        .noise_floor        (noise_floor),
        .detect             (),
        .cut_magnitude      ()
    );

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // Neither beam resets its level, so the levels agree only from the first
    // sum load on, and a compare load must come after one
    reg level_loaded = 1'b0;
    reg reset_before = 1'b1;

    always @(posedge clk) begin
        if (sum_load) level_loaded <= 1'b1;
        reset_before <= !rst_n;
    end

    // Window cell i sits 9 - i entries after the selected one
    reg [18:0] running_window [CELLS];

    always @(*) begin
        for (int i = 0; i < CELLS; i++) begin
            running_window[i] = 19'd0;
            for (int j = 0; j < CELLS; j++) begin
                if (u_running.select[j]) running_window[i] = u_running.entries[(j + 9 - i) % CELLS];
            end
        end
    end

    always @(*) begin
        assert (started || !level_loaded);
        if (started) begin
            assert (u_running.position inside {5'b00000, 5'b00001, 5'b00011, 5'b00111, 5'b01111,
                                               5'b11111, 5'b11110, 5'b11100, 5'b11000, 5'b10000});
            for (int i = 0; i < CELLS; i++) begin
                if (filled > 4'(i)) assert (running_window[i] == u_shift.window[i]);
            end
            if (filled > 4'd5) assert (u_running.window_5 == u_shift.window[5]);
            if (compare_load) assert (filled == 4'(CELLS) && level_loaded);
            if (!rst_n || reset_before) begin
                assert (u_running.position == 5'd0);
                assert (u_running.entries == '0);
                assert (u_running.running_sum == 22'd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reach
    // ------------------------------------------------------------------------

    always @(*) begin
        cover (compare_load && rst_n && u_running.reference_level != 22'd0);
    end

endmodule
