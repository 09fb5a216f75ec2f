// ============================================================================
// config_bridge.sv  Register port handshake between clk_cfg and clk_core
// ============================================================================

module config_bridge (
    input  logic        clk_cfg,
    input  logic        cfg_reset_n,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [21:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        clk,
    input  logic        rst_cfg_n,
    input  logic        core_reset_n,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        access_valid,
    output logic        access_write,
    output logic [3:0]  access_address,
    output logic [21:0] access_write_data,
    input  logic [21:0] read_data
);

    // ------------------------------------------------------------------------
    // clk_cfg half
    // ------------------------------------------------------------------------

    logic        ack_level;
    logic        ack_seen;
    logic [1:0]  fill;
    logic        filled;
    logic        request_level;
    logic        request_start;
    logic        request_done;
    logic        command_clk;
    logic        command_write;
    logic [3:0]  command_address;
    logic [21:0] command_write_data;
    logic        response_load;
    logic        response_clk;
    logic [21:0] read_data_held;
    logic [21:0] response_data;

    bit_synchronizer u_ack_sync (
        .clk(clk_cfg),
        .d  (ack_level),
        .q  (ack_seen)
    );

    // Acknowledge synchronizer fill
    // The synchronizer has no reset, so its output is trusted only after
    // two clk_cfg edges out of reset.
    always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
        if (!cfg_reset_n) begin
            fill <= '0;
        end else begin
            fill <= {fill[0], 1'b1};
        end
    end

    assign filled = fill[1];

    // Four-phase request level
    assign request_start = cfg_req & !request_level & !ack_seen & !cfg_ack & filled;
    assign request_done  = request_level & ack_seen;

    always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
        if (!cfg_reset_n) begin
            request_level <= 1'b0;
            cfg_ack       <= 1'b0;
        end else begin
            request_level <= request_start | (request_level & !ack_seen);
            cfg_ack       <= request_done;
        end
    end

    // Command held for the core
    clock_gate u_command_gate (
        .clk        (clk_cfg),
        .enable     (request_start),
        .test_enable(scan_en),
        .gated_clk  (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_write      <= cfg_write;
        command_address    <= cfg_addr;
        command_write_data <= cfg_wdata;
    end

    // Read data with the acknowledge
    assign response_load = request_done | cfg_ack;

    clock_gate u_response_gate (
        .clk        (clk_cfg),
        .enable     (response_load),
        .test_enable(scan_en),
        .gated_clk  (response_clk)
    );

    always_ff @(posedge response_clk or negedge cfg_reset_n) begin
        if (!cfg_reset_n) begin
            response_data <= '0;
        end else if (request_done & !command_write) begin
            response_data <= read_data_held;
        end else begin
            response_data <= '0;
        end
    end

    // No register is wider than 22 bits
    assign cfg_rdata = {10'b0, response_data};

    // ------------------------------------------------------------------------
    // clk_core half
    // ------------------------------------------------------------------------

    logic request_seen;
    logic cfg_reset_copy_n;
    logic core_ready;
    logic clear;
    logic waiting;
    logic take;
    logic respond;
    logic access_clk;
    logic read_load;
    logic read_clk;

    bit_synchronizer u_request_sync (
        .clk(clk),
        .d  (request_level),
        .q  (request_seen)
    );

    // Register port reset copy
    // Clear this half synchronously from a copy of rst_cfg_n, so that a write
    // strobe cannot be cut inside the setup window of the configuration clock
    // gate. rst_cfg_n must stay low for at least 3 clk_core plus 2 clk_cfg
    // cycles, or this half can miss the reset and go on serving while the
    // clk_cfg half starts over.
    bit_synchronizer u_cfg_reset_sync (
        .clk(clk),
        .d  (rst_cfg_n),
        .q  (cfg_reset_copy_n)
    );

    assign clear = test_mode ? !rst_cfg_n : !cfg_reset_copy_n;

    // Core reset state
    // The copy lags the core reset by two edges, so the reset itself also
    // blocks a new access at once. Only access_valid samples the reset's
    // asynchronous assertion: the command capture and the read data capture
    // load on conditions that hold no reset term, so that an access_valid of
    // 1 always carries its own command and an acknowledge its own read data,
    // whenever the reset falls and however late access_valid resolves.
    bit_synchronizer u_core_ready_sync (
        .clk(clk),
        .d  (core_reset_n),
        .q  (core_ready)
    );

    // Access sequence
    // A request waits from the edge its level is seen until it is taken.
    assign waiting = request_seen & !ack_level & !access_valid & !respond;
    assign take    = waiting & core_ready & core_reset_n & !clear;

    always_ff @(posedge clk) begin
        if (clear) begin
            access_valid <= 1'b0;
            respond      <= 1'b0;
            ack_level    <= 1'b0;
        end else begin
            access_valid <= take;
            respond      <= access_valid;
            ack_level    <= respond | (ack_level & request_seen);
        end
    end

    // Command capture
    // It loads the waiting command at every edge at which a request waits,
    // the edge of the take included. The clk_cfg half holds the command
    // unchanged from the request until the acknowledge, so every load gives
    // the same value.
    clock_gate u_access_gate (
        .clk        (clk),
        .enable     (waiting),
        .test_enable(scan_en),
        .gated_clk  (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write      <= command_write;
        access_address    <= command_address;
        access_write_data <= command_write_data;
    end

    // Read data capture
    // A read loads the data at every edge from the one that sees the request
    // up to the one that raises respond, which is edge A+1 when the command
    // is taken at edge A. The last load reads the captured address, so the
    // data that the acknowledge carries does not depend on access_valid. It
    // then holds until the next request, so the clk_cfg half can sample it
    // directly.
    assign read_load = request_seen & !ack_level & !respond & !access_write;

    clock_gate u_read_gate (
        .clk        (clk),
        .enable     (read_load),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_held <= read_data;
    end

endmodule
