// ============================================================================
// register_access.svh  Register port access of the check benches
// ============================================================================

int acknowledges = 0;

task automatic access(logic write, logic [3:0] address, logic [31:0] data);
  @(negedge clk_cfg);
  cfg_req   = 1'b1;
  cfg_write = write;
  cfg_addr  = address;
  cfg_wdata = data;
  for (int cycle = 0; cycle < 40; cycle++) begin
    @(posedge clk_cfg);
    if (cfg_ack === 1'b1) begin
      acknowledges++;
      break;
    end
  end
  @(negedge clk_cfg);
  cfg_req = 1'b0;
endtask
