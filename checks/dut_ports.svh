// ============================================================================
// dut_ports.svh  Port signals and instance of the netlist under test
// ============================================================================

// Resets, scan_en and test_mode are left to each bench
logic         clk_core         = 1'b0;
logic         clk_cfg          = 1'b0;
logic         rst_core_n;
logic         rst_cfg_n;
logic         spec_valid       = 1'b0;
logic         spec_chirp_start = 1'b0;
logic [2:0]   spec_pixel       = '0;
logic [5:0]   spec_bin         = '0;
logic [255:0] spec_data        = '0;
logic         det_valid;
logic         det_ready        = 1'b1;
logic [47:0]  det_data;
logic         cfg_req          = 1'b0;
logic         cfg_write        = 1'b0;
logic [3:0]   cfg_addr         = '0;
logic [31:0]  cfg_wdata        = '0;
logic         cfg_ack;
logic [31:0]  cfg_rdata;
logic         scan_en;
logic         test_mode;
logic [8:0]   scan_in          = '0;
logic [8:0]   scan_out;

linlithgow_bf dut (.*);
