// ============================================================================
// bank_pair.sv  Set A and set B banks with their registers
// ============================================================================

module bank_pair #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic        write_set,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        read_valid,
    input  logic        read_set,
    input  logic [8:0]  read_bin,

    output logic [31:0] capture_a,
    output logic [31:0] capture_b
);

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    logic [8:0] read_address;
    logic       write_a;
    logic       write_b;
    logic       read_a;
    logic       read_b;
    logic       in_reset;

    // Bin b of pixel p sits at address 64p + b/8 of bank (p + b) mod 8
    assign read_address = {3'(BANK) - read_bin[2:0], read_bin[8:3]};

    assign write_a = write_valid & ~write_set;
    assign write_b = write_valid & write_set;
    assign read_a = read_valid & ~read_set;
    assign read_b = read_valid & read_set;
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

    logic        enable_a;
    logic        enable_b;
    logic        write_enable_a;
    logic        write_enable_b;
    logic [8:0]  address_a;
    logic [8:0]  address_b;
    logic [31:0] data_in;
    logic        data_clk;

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
        address_a <= write_a ? write_address : read_address;
        address_b <= write_b ? write_address : read_address;
    end

    clock_gate u_data_gate (
        .clk        (clk),
        .enable     (write_valid),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_in <= write_data;
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [31:0] read_data_a;
    logic [31:0] read_data_b;

    sram_512x32 u_sram_a (
        .clk       (clk),
        .enable    (enable_a),
        .write     (write_enable_a),
        .address   (address_a),
        .write_data(data_in),
        .read_data (read_data_a)
    );

    sram_512x32 u_sram_b (
        .clk       (clk),
        .enable    (enable_b),
        .write     (write_enable_b),
        .address   (address_b),
        .write_data(data_in),
        .read_data (read_data_b)
    );

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    // Each capture register stands at its bank's DOUT pins with nothing in
    // between, because the read takes most of the cycle.
    logic capture_enable_a;
    logic capture_enable_b;
    logic capture_clk_a;
    logic capture_clk_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable_a <= 1'b0;
            capture_enable_b <= 1'b0;
        end else begin
            capture_enable_a <= enable_a & ~write_enable_a;
            capture_enable_b <= enable_b & ~write_enable_b;
        end
    end

    clock_gate u_capture_gate_a (
        .clk        (clk),
        .enable     (capture_enable_a),
        .test_enable(scan_en),
        .gated_clk  (capture_clk_a)
    );

    clock_gate u_capture_gate_b (
        .clk        (clk),
        .enable     (capture_enable_b),
        .test_enable(scan_en),
        .gated_clk  (capture_clk_b)
    );

    always_ff @(posedge capture_clk_a) begin
        capture_a <= read_data_a;
    end

    always_ff @(posedge capture_clk_b) begin
        capture_b <= read_data_b;
    end

endmodule
