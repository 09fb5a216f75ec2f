// ============================================================================
// wide_bank_pair.sv  Set A and set B wide banks with their registers
// ============================================================================

module wide_bank_pair #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic        write_set,
    input  logic        write_bank,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,

    input  logic        read_valid,
    input  logic        read_set,
    input  logic [8:0]  read_bin,

    output logic [31:0] capture_a,
    output logic [31:0] capture_b
);

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    logic [7:0] read_pair;
    logic [7:0] read_address;
    logic       read_word;
    logic       write_a;
    logic       write_b;
    logic       read_a;
    logic       read_b;
    logic       in_reset;

    // Pair k of pixel p sits at address 32p + k/8 of bank (p + k) mod 8. A
    // word is read with its even bin, and the odd bin is taken from the
    // held output one clock later.
    assign read_pair = read_bin[8:1];
    assign read_address = {3'(BANK) - read_pair[2:0], read_pair[7:3]};
    assign read_word = read_valid & ~read_bin[0];

    assign write_a = write_valid & write_bank & ~write_set;
    assign write_b = write_valid & write_bank & write_set;
    assign read_a = read_word & ~read_set;
    assign read_b = read_word & read_set;
    assign in_reset = ~rst_n;

    // The set being read must never be written, because the ping-pong
    // hand-off has no spare cycle and a collision corrupts the frame.
    // rst_n is inverted into in_reset, because the lint rejects one net used
    // both as an asynchronous reset and as a clocked condition.
    set_collision: assert property (
        @(posedge clk) disable iff (in_reset)
        !(write_valid && read_valid && (write_set == read_set))
    );

    // ------------------------------------------------------------------------
    // SRAM input registers
    // ------------------------------------------------------------------------

    // Addresses load only for an access, so an idle bank's pins stay still
    logic       enable_a;
    logic       enable_b;
    logic       write_enable_a;
    logic       write_enable_b;
    logic [7:0] address_a;
    logic [7:0] address_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_a <= 1'b0;
            enable_b <= 1'b0;
            write_enable_a <= 1'b0;
            write_enable_b <= 1'b0;
        end else begin
            enable_a <= write_a | read_a;
            enable_b <= write_b | read_b;
            write_enable_a <= write_a;
            write_enable_b <= write_b;
        end
    end

    always_ff @(posedge clk) begin
        if (write_a | read_a) begin
            address_a <= write_a ? write_address : read_address;
        end
        if (write_b | read_b) begin
            address_b <= write_b ? write_address : read_address;
        end
    end

    // Write data loads only for this bank's own writes, and the set that
    // is not being written sees zeros, so the data pins of the read set and
    // of unwritten banks stay still
    logic [63:0] data_in;
    logic        data_set;
    logic        data_clk;

    clock_gate u_data_gate (
        .clk        (clk),
        .enable     (write_valid & write_bank),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_set <= 1'b0;
        end else begin
            data_set <= write_set;
        end
    end

    always_ff @(posedge data_clk) begin
        data_in <= write_data;
    end

    logic [63:0] data_in_a;
    logic [63:0] data_in_b;

    assign data_in_a = data_in & {64{~data_set}};
    assign data_in_b = data_in & {64{data_set}};

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [63:0] read_data_a;
    logic [63:0] read_data_b;

    sram_256x64 u_sram_a (
        .clk       (clk),
        .enable    (enable_a),
        .write     (write_enable_a),
        .address   (address_a),
        .write_data(data_in_a),
        .read_data (read_data_a)
    );

    sram_256x64 u_sram_b (
        .clk       (clk),
        .enable    (enable_b),
        .write     (write_enable_b),
        .address   (address_b),
        .write_data(data_in_b),
        .read_data (read_data_b)
    );

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    // The even bin is captured the clock after the read and the odd bin the
    // clock after that, each through one select at the bank's DOUT pins.
    // Both bits of a select lie side by side on the pin edge.
    logic even_a;
    logic even_b;
    logic odd_a;
    logic odd_b;
    logic capture_clk_a;
    logic capture_clk_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_a <= 1'b0;
            even_b <= 1'b0;
            odd_a <= 1'b0;
            odd_b <= 1'b0;
        end else begin
            even_a <= enable_a & ~write_enable_a;
            even_b <= enable_b & ~write_enable_b;
            odd_a <= even_a;
            odd_b <= even_b;
        end
    end

    clock_gate u_capture_gate_a (
        .clk        (clk),
        .enable     (even_a | odd_a),
        .test_enable(scan_en),
        .gated_clk  (capture_clk_a)
    );

    clock_gate u_capture_gate_b (
        .clk        (clk),
        .enable     (even_b | odd_b),
        .test_enable(scan_en),
        .gated_clk  (capture_clk_b)
    );

    for (genvar i = 0; i < 32; i++) begin : gen_capture
        always_ff @(posedge capture_clk_a) begin
            capture_a[i] <= odd_a ? read_data_a[2*i + 1] : read_data_a[2*i];
        end

        always_ff @(posedge capture_clk_b) begin
            capture_b[i] <= odd_b ? read_data_b[2*i + 1] : read_data_b[2*i];
        end
    end

endmodule
