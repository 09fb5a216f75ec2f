// ============================================================================
// bridge_reset_tb.sv  Register accesses that meet a core reset, with the
//                     reset's fall split per register
// ============================================================================
//
// Runs the register port bridge as checks/bridge_reset.py writes it, in which
// each register that samples the core reset has a view of its own, with both
// reset synchronizers of the block and a model of the register file: writes
// at an edge with access_valid and access_write, read data from the captured
// address, and every register reset to a value of its own by the core reset.
//
// Each case starts from both resets, performs a read of word 1, then a write
// of word 2 (or a read of it), then a read of word 3 whose core reset falls
// 0.2 ns before clk_core edge E, the k-th after the request. Every primary
// sampler sees the fall at E or only 0.2 ns after it, in every combination,
// and every late view holds its primary sampler's output from before E until
// after E+1, in every combination. The reset ends after eight clk_core edges.
//
// Judged in every case (Port and Register Interface, sections 5.1, 6.1, 7):
//   - access_valid of 1 carries the command of the request being served
//   - an acknowledge comes only for a request, and every request gets one
//   - a read's acknowledge returns its own register's value or reset value,
//     with bits 31:22 at 0, and a write's acknowledge returns 0
// ============================================================================

`timescale 1ns/1ps

module bridge_reset_tb;

    import bridge_views::*;

    localparam real CORE_PERIOD = 8.333;
    localparam real CFG_PERIOD  = 40.0;
    localparam int  LAST_EDGE   = 30;
    localparam int  ACK_WAIT    = 60;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_cfg  = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_cfg_n  = 1'b0;
    logic core_reset_n;
    logic cfg_reset_n;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #13.7;
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
    end

    reset_synchronizer u_core_reset (
        .clk        (clk_core),
        .reset_in_n (rst_core_n),
        .test_mode  (1'b0),
        .reset_out_n(core_reset_n)
    );

    reset_synchronizer u_cfg_reset (
        .clk        (clk_cfg),
        .reset_in_n (rst_cfg_n),
        .test_mode  (1'b0),
        .reset_out_n(cfg_reset_n)
    );

    // ------------------------------------------------------------------------
    // Views of the reset and of the primary samplers
    // ------------------------------------------------------------------------

    logic [PRIMARIES:0]  sees = '1;
    logic [LATE_VIEWS:0] late = '0;
    logic                reset_window = 1'b0;
    logic                late_window  = 1'b0;
    logic [PRIMARIES-1:0] primary_q;
    logic [PRIMARIES-1:0] q_before = '0;
    logic [PRIMARIES:0]  reset_view;
    logic [LATE_VIEWS:0] late_view;

    always_comb begin
        for (int k = 0; k <= PRIMARIES; k++) begin
            reset_view[k] = core_reset_n | (reset_window & !sees[k]);
        end
        for (int j = 0; j <= LATE_VIEWS; j++) begin
            if (j < LATE_VIEWS) begin
                late_view[j] = (late_window & late[j]) ? q_before[LATE_PRIMARY[j]] : primary_q[LATE_PRIMARY[j]];
            end else begin
                late_view[j] = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bridge
    // ------------------------------------------------------------------------

    logic        cfg_req = 1'b0;
    logic        cfg_write = 1'b0;
    logic [3:0]  cfg_addr = '0;
    logic [21:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        access_valid;
    logic        access_write;
    logic [3:0]  access_address;
    logic [21:0] access_write_data;
    logic [21:0] read_data;

    config_bridge_views u_bridge (
        .clk_cfg          (clk_cfg),
        .cfg_reset_n      (cfg_reset_n),
        .cfg_req          (cfg_req),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .clk              (clk_core),
        .rst_cfg_n        (rst_cfg_n),
        .core_reset_n     (core_reset_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .read_data        (read_data),
        .reset_view       (reset_view),
        .late_view        (late_view),
        .primary_q        (primary_q)
    );

    // ------------------------------------------------------------------------
    // Register file model
    // ------------------------------------------------------------------------

    function automatic logic [21:0] reset_value(input int word);
        return 22'h2A500 + 22'(word) * 22'h111;
    endfunction

    logic [21:0] registers [16];

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            for (int word = 0; word < 16; word++) begin
                registers[word] <= reset_value(word);
            end
        end else if (access_valid && access_write) begin
            registers[access_address] <= access_write_data;
        end
    end

    assign read_data = registers[access_address];

    // ------------------------------------------------------------------------
    // Master and judgement
    // ------------------------------------------------------------------------

    int          errors = 0;
    int          cases  = 0;
    int          kinds [4] = '{0, 0, 0, 0};
    string       case_name = "start";
    logic        pending = 1'b0;
    logic [21:0] allowed;

    // Kinds: 0 command, 1 read data, 2 acknowledge, 3 other
    task automatic report(input int kind, input string message);
        errors++;
        kinds[kind]++;
        if (errors <= 20) begin
            $display("bridge-reset: FAIL %s: %s at %0t ps", case_name, message, $time);
        end
    endtask

    // access_valid of 1 always carries the command being served
    always @(posedge clk_core) begin
        if (access_valid === 1'b1) begin
            if (!pending) begin
                report(0, "access_valid without a request");
            end else if ({access_write, access_address, access_write_data} !== {cfg_write, cfg_addr, cfg_wdata}) begin
                report(0, $sformatf("access_valid with another command (write %0b word %0d data %h)",
                                 access_write, access_address, access_write_data));
            end
        end
    end

    task automatic access(input logic write, input logic [3:0] word, input logic [21:0] data);
        int waited = 0;
        @(posedge clk_cfg);
        #1;
        cfg_req   = 1'b1;
        cfg_write = write;
        cfg_addr  = word;
        cfg_wdata = data;
        allowed   = registers[word];
        pending   = 1'b1;
        forever begin
            @(posedge clk_cfg);
            #1;
            if (cfg_ack === 1'b1) break;
            if (cfg_rdata !== '0) report(1, "read data outside the acknowledge");
            waited++;
            if (waited > ACK_WAIT) begin
                report(2, $sformatf("no acknowledge for word %0d", word));
                break;
            end
        end
        if (cfg_ack === 1'b1) begin
            if (write) begin
                if (cfg_rdata !== '0) report(1, $sformatf("write acknowledged with data %h", cfg_rdata));
            end else if (cfg_rdata[31:22] !== '0) begin
                report(1, $sformatf("read of word %0d returned %h", word, cfg_rdata));
            end else if (cfg_rdata[21:0] !== allowed && cfg_rdata[21:0] !== reset_value(word)) begin
                report(1, $sformatf("read of word %0d returned %h, not its value %h or reset value %h",
                                 word, cfg_rdata[21:0], allowed, reset_value(word)));
            end
        end
        cfg_req = 1'b0;
        pending = 1'b0;
        @(posedge clk_cfg);
        #1;
        if (cfg_ack !== 1'b0) report(2, "acknowledge longer than one cycle");
    endtask

    // An acknowledge comes only for a request
    always @(posedge cfg_ack) begin
        if (!pending) report(2, "acknowledge without a request");
    end

    task automatic both_resets();
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        repeat (4) @(posedge clk_cfg);
        #3.1;
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        repeat (8) @(posedge clk_cfg);
    endtask

    // The core reset falls 0.2 ns before the k-th clk_core edge after the
    // request, edge E, and ends after eight clk_core edges
    task automatic reset_at(input int k);
        wait (cfg_req === 1'b1);
        repeat (k) @(posedge clk_core);
        #(CORE_PERIOD - 0.2);
        rst_core_n   = 1'b0;
        reset_window = 1'b1;
        #0.1;
        q_before = primary_q;
        @(posedge clk_core);
        late_window = 1'b1;
        #0.2;
        reset_window = 1'b0;
        @(posedge clk_core);
        #0.2;
        late_window = 1'b0;
        repeat (6) @(posedge clk_core);
        #1.3;
        rst_core_n = 1'b1;
    endtask

    task automatic run_case(input int k, input logic second_write);
        both_resets();
        access(1'b0, 4'd1, 22'h01234);
        if (second_write) begin
            access(1'b1, 4'd2, 22'h00777);
        end else begin
            access(1'b0, 4'd2, 22'h00777);
        end
        fork
            access(1'b0, 4'd3, 22'h3C3C3);
            reset_at(k);
        join
        // The block serves on after the reset
        access(1'b1, 4'd3, 22'h15A5A);
        access(1'b0, 4'd3, 22'h00000);
        cases++;
    endtask

    initial begin
        int combinations;
        combinations = 1 << (PRIMARIES + LATE_VIEWS);
        $display("bridge-reset: %0d primary samplers, %0d late views, %0d combinations", PRIMARIES, LATE_VIEWS,
                 combinations);
        for (int k = 0; k < PRIMARIES; k++) $display("bridge-reset: primary %0d %s", k, PRIMARY_NAME[k]);
        for (int j = 0; j < LATE_VIEWS; j++) $display("bridge-reset: late %0d %s", j, LATE_NAME[j]);
        for (int second = 0; second < 2; second++) begin
            for (int k = 0; k <= LAST_EDGE; k++) begin
                for (int choice = 0; choice < combinations; choice++) begin
                    sees = '1;
                    late = '0;
                    for (int p = 0; p < PRIMARIES; p++) sees[p] = choice[p];
                    for (int j = 0; j < LATE_VIEWS; j++) late[j] = choice[PRIMARIES + j];
                    case_name = $sformatf("%s before, fall before edge %0d, sees %b, late %b",
                                          second ? "write" : "read", k + 1, sees[PRIMARIES-1:0],
                                          late[LATE_VIEWS:0]);
                    run_case(k, second[0]);
                end
            end
        end
        if (errors == 0) begin
            $display("bridge-reset: PASS %0d cases", cases);
        end else begin
            $display("bridge-reset: %0d errors in %0d cases: %0d on the command, %0d on read data, %0d on acknowledges",
                     errors, cases, kinds[0], kinds[1], kinds[2]);
            $error("bridge-reset: failed");
        end
        $finish;
    end

endmodule
