// ============================================================================
// detection_fifo.sv  Detection queue with drop count and output register
// ============================================================================

module detection_fifo #(
    parameter int INTERPOLATORS = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic [INTERPOLATORS-1:0]    write_valid,
    input  logic [48*INTERPOLATORS-1:0] write_records,
    input  logic                        det_ready,
    output logic                        det_valid,
    output logic [47:0]                 det_data,
    output logic [5:0]                  level,
    output logic [2:0]                  fifo_drops
);

    // The queue is interleaved over one bank per write port. Each entry then
    // loads from a single bank input instead of a mux over every port. With
    // three ports the ring has 33 entries, of which at most 32 are in use.
    localparam int CAPACITY   = 32;
    localparam int ROWS       = (CAPACITY + INTERPOLATORS - 1) / INTERPOLATORS;
    localparam int ENTRIES    = ROWS * INTERPOLATORS;
    localparam int INDEX_BITS = $clog2(ENTRIES);

    function automatic logic [INDEX_BITS-1:0] ring_add(input logic [INDEX_BITS-1:0] index, input logic [2:0] offset);
        logic [INDEX_BITS:0] sum;
        sum = (INDEX_BITS+1)'(index) + (INDEX_BITS+1)'(offset);
        if (sum >= (INDEX_BITS+1)'(ENTRIES)) begin
            sum = sum - (INDEX_BITS+1)'(ENTRIES);
        end
        return sum[INDEX_BITS-1:0];
    endfunction

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [5:0]            count;
    logic                  take;
    logic [2:0]            written;
    logic [2:0]            dropped;

    assign take = (!det_valid || det_ready) && count != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            det_valid   <= 1'b0;
        end else begin
            write_index <= ring_add(write_index, written);
            read_index  <= ring_add(read_index, 3'(take));
            count       <= count - 6'(take) + 6'(written);
            det_valid   <= take || (det_valid && !det_ready);
        end
    end

    assign level = count + 6'(det_valid);

    // FIFO_DROPS rises at the edge at which the records are dropped, so a
    // clearing write at that edge wins
    assign fifo_drops = dropped;

    // ------------------------------------------------------------------------
    // Write ports
    // ------------------------------------------------------------------------

    logic [47:0]              record [INTERPOLATORS];
    logic [2:0]               rank   [INTERPOLATORS];
    logic [INDEX_BITS-1:0]    target [INTERPOLATORS];
    logic [INTERPOLATORS-1:0] accept;
    logic [5:0]               room;

    // Records arriving at a full queue get no room from a record that leaves
    // at the same edge.
    always_comb begin
        room    = 6'(CAPACITY) - count;
        written = '0;
        dropped = '0;
        for (int j = 0; j < INTERPOLATORS; j++) begin
            record[j] = write_records[48*j +: 48];
            rank[j]   = written + dropped;
            target[j] = ring_add(write_index, rank[j]);
            accept[j] = write_valid[j] && 6'(rank[j]) < room;
            written   = written + 3'(accept[j]);
            dropped   = dropped + 3'(write_valid[j] && !accept[j]);
        end
    end

    // ------------------------------------------------------------------------
    // Storage banks
    // ------------------------------------------------------------------------

    // Entries are plain registers in a packed vector, since an unpacked array
    // written through many gated clocks reads back as a multi-clock memory
    logic [ENTRIES-1:0][47:0] storage;

    for (genvar b = 0; b < INTERPOLATORS; b++) begin : gen_bank
        logic [47:0] bank_data;

        // At most one valid port targets a bank, because ranks are distinct
        always_comb begin
            bank_data = record[0];
            for (int j = 1; j < INTERPOLATORS; j++) begin
                if (write_valid[j] && int'(target[j]) % INTERPOLATORS == b) begin
                    bank_data = record[j];
                end
            end
        end

        for (genvar r = 0; r < ROWS; r++) begin : gen_entry
            logic entry_write;
            logic entry_clk;

            always_comb begin
                entry_write = 1'b0;
                for (int j = 0; j < INTERPOLATORS; j++) begin
                    if (accept[j] && int'(target[j]) == r * INTERPOLATORS + b) begin
                        entry_write = 1'b1;
                    end
                end
            end

            clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (entry_write),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            logic [47:0] entry_data;

            always_ff @(posedge entry_clk) begin
                entry_data <= bank_data;
            end

            assign storage[r * INTERPOLATORS + b] = entry_data;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic output_clk;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (take),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        det_data <= storage[read_index];
    end

endmodule
