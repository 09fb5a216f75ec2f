// ============================================================================
// register_file.sv  Settings, drop counters and status in clk_core
// ============================================================================

module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic [3:0]  access_address,
    input  logic [21:0] access_write_data,
    output logic [21:0] read_data,

    input  logic [2:0]  peak_drops,
    input  logic [2:0]  fifo_drops,
    input  logic        frame_drop,
    input  logic [5:0]  fifo_level,
    input  logic        reader_busy,

    output logic        enable,
    output logic [7:0]  cfar_scale,
    output logic [18:0] magnitude_threshold,
    output logic [21:0] noise_floor,
    output logic [8:0]  range_start
);

    localparam logic [3:0] ADDRESS_CONTROL             = 4'd0;
    localparam logic [3:0] ADDRESS_CFAR_SCALE          = 4'd1;
    localparam logic [3:0] ADDRESS_MAGNITUDE_THRESHOLD = 4'd2;
    localparam logic [3:0] ADDRESS_NOISE_FLOOR         = 4'd3;
    localparam logic [3:0] ADDRESS_PEAK_DROPS          = 4'd4;
    localparam logic [3:0] ADDRESS_FIFO_DROPS          = 4'd5;
    localparam logic [3:0] ADDRESS_FRAME_DROPS         = 4'd6;
    localparam logic [3:0] ADDRESS_STATUS              = 4'd7;
    localparam logic [3:0] ADDRESS_RANGE_START         = 4'd8;

    localparam logic [7:0] CFAR_SCALE_RESET            = 8'h30;

    logic              write_strobe;
    logic              config_load;
    logic              config_clk;
    logic              range_start_load;
    logic              range_start_clk;
    logic [2:0][2:0]   drop_events;
    logic [2:0][15:0]  drop_counts;
    logic              counter_load;
    logic              counter_clk;

    assign write_strobe = access_valid & access_write;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    assign config_load = write_strobe & (access_address[3:2] == 2'b00);

    clock_gate u_config_gate (
        .clk        (clk),
        .enable     (config_load),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable              <= 1'b0;
            cfar_scale          <= CFAR_SCALE_RESET;
            magnitude_threshold <= '0;
            noise_floor         <= '0;
        end else begin
            case (access_address)
                ADDRESS_CONTROL:             enable              <= access_write_data[0];
                ADDRESS_CFAR_SCALE:          cfar_scale          <= access_write_data[7:0];
                ADDRESS_MAGNITUDE_THRESHOLD: magnitude_threshold <= access_write_data[18:0];
                ADDRESS_NOISE_FLOOR:         noise_floor         <= access_write_data[21:0];
                default:                     ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Range start
    // ------------------------------------------------------------------------

    assign range_start_load = write_strobe & (access_address == ADDRESS_RANGE_START);

    clock_gate u_range_start_gate (
        .clk        (clk),
        .enable     (range_start_load),
        .test_enable(scan_en),
        .gated_clk  (range_start_clk)
    );

    always_ff @(posedge range_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_start <= '0;
        end else begin
            range_start <= access_write_data[8:0];
        end
    end

    // ------------------------------------------------------------------------
    // Drop counters
    // ------------------------------------------------------------------------

    assign drop_events[0] = peak_drops;
    assign drop_events[1] = fifo_drops;
    assign drop_events[2] = {2'b00, frame_drop};

    // Counter clock gate
    assign counter_load = write_strobe | (|peak_drops) | (|fifo_drops) | frame_drop;

    clock_gate u_counter_gate (
        .clk        (clk),
        .enable     (counter_load),
        .test_enable(scan_en),
        .gated_clk  (counter_clk)
    );

    // Saturating count, cleared by any write
    // An event in the cycle of the clearing write is lost.
    for (genvar i = 0; i < 3; i++) begin : gen_counter
        logic        counter_clear;
        logic [16:0] counter_sum;

        assign counter_clear = write_strobe & (access_address == ADDRESS_PEAK_DROPS + 4'(i));
        assign counter_sum   = {1'b0, drop_counts[i]} + 17'(drop_events[i]);

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                drop_counts[i] <= '0;
            end else if (counter_clear) begin
                drop_counts[i] <= '0;
            end else if (counter_sum[16]) begin
                drop_counts[i] <= '1;
            end else begin
                drop_counts[i] <= counter_sum[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        read_data = '0;
        case (access_address)
            ADDRESS_CONTROL:             read_data[0]     = enable;
            ADDRESS_CFAR_SCALE:          read_data[7:0]   = cfar_scale;
            ADDRESS_MAGNITUDE_THRESHOLD: read_data[18:0]  = magnitude_threshold;
            ADDRESS_NOISE_FLOOR:         read_data[21:0]  = noise_floor;
            ADDRESS_PEAK_DROPS:          read_data[15:0]  = drop_counts[0];
            ADDRESS_FIFO_DROPS:          read_data[15:0]  = drop_counts[1];
            ADDRESS_FRAME_DROPS:         read_data[15:0]  = drop_counts[2];
            ADDRESS_STATUS: begin
                read_data[5:0] = fifo_level;
                read_data[8]   = reader_busy;
            end
            ADDRESS_RANGE_START:         read_data[8:0]   = range_start;
            default:                     ;
        endcase
    end

endmodule
