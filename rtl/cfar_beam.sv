// ============================================================================
// cfar_beam.sv  Cell-averaging CFAR window and decision of one beam
// ============================================================================

module cfar_beam (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [18:0] in_magnitude,
    input  logic        sum_load,
    input  logic        compare_load,
    input  logic [7:0]  scale,
    input  logic [18:0] magnitude_threshold,
    input  logic [21:0] noise_floor,
    output logic        detect,
    output logic [18:0] cut_magnitude
);

    localparam int CELLS = 10;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic advance_clk;
    logic sum_clk;
    logic compare_clk;

    clock_gate u_advance_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (advance_clk)
    );

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (sum_load),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    clock_gate u_compare_gate (
        .clk        (clk),
        .enable     (compare_load),
        .test_enable(scan_en),
        .gated_clk  (compare_clk)
    );

    // ------------------------------------------------------------------------
    // Write position
    // ------------------------------------------------------------------------

    // A Johnson count of the entry that takes the next bin. One bit changes
    // per bin, so each select is a glitch-free AND of two flops.
    logic [4:0]       position;
    logic [CELLS-1:0] select;

    always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else begin
            position <= {position[3:0], !position[4]};
        end
    end

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            select[j]     = (j == 0 ? !position[4] : position[j-1]) && !position[j];
            select[j + 5] = (j == 0 ? position[4] : !position[j-1]) && position[j];
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    // The window moves only with valid bins. A frame is read without gaps,
    // so every tested cell still sees its own frame's neighbours. Only the
    // selected entry takes a bin, and until then it holds window[9].
    logic [CELLS-1:0][18:0] entries;

    for (genvar j = 0; j < CELLS; j++) begin : gen_entry
        logic        entry_clk;
        logic [18:0] entry_data;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (in_valid && select[j]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        // Reset with the running sum, which would otherwise keep the error
        // of a window left from before a core reset or a scan load
        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_data <= '0;
            end else begin
                entry_data <= in_magnitude;
            end
        end

        assign entries[j] = entry_data;
    end

    // Window cell i sits 9 - i entries after the selected one
    logic [18:0] window_2;
    logic [18:0] window_5;
    logic [18:0] window_9;

    always_comb begin
        window_2 = '0;
        window_5 = '0;
        window_9 = '0;
        for (int j = 0; j < CELLS; j++) begin
            window_2 |= select[j] ? entries[(j + 7) % CELLS] : '0;
            window_5 |= select[j] ? entries[(j + 4) % CELLS] : '0;
            window_9 |= select[j] ? entries[j] : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Reference sum
    // ------------------------------------------------------------------------

    // The running part holds window cells 0 to 2 and 6 to 9, and each shift
    // moves window[2] out of it and window[5] into it. With the leading cell
    // from the input, the cell under test is window[4] here and window[5]
    // after the shift that loads the level.
    logic [21:0] running_sum;
    logic [21:0] reference_sum;
    logic [21:0] reference_level;

    assign reference_sum = 22'(in_magnitude) + running_sum;

    always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
            running_sum <= '0;
        end else begin
            running_sum <= reference_sum - 22'(window_2) + 22'(window_5) - 22'(window_9);
        end
    end

    always_ff @(posedge sum_clk) begin
        reference_level <= reference_sum > noise_floor ? reference_sum : noise_floor;
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    logic [29:0] threshold_product;

    assign threshold_product = 30'(scale) * 30'(reference_level);

    always_ff @(posedge compare_clk) begin
        detect        <= (30'({window_5, 7'b0}) > threshold_product) && (window_5 >= magnitude_threshold);
        cut_magnitude <= window_5;
    end

endmodule
