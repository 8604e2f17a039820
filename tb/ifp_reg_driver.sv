module ifp_reg_driver
  import ifp_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_CYCLES = 12;

  bit active = 0;
  bit reset_seen = 0;
  int settle = 0;
  bit abandoned = 0;
  bit hold_request_in_reset = 0;
  int accesses = 0;
  int longest_access = 0;
  int core_reset_edges = 0;
  logic ack_before = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // from a random start, flops already in reset clear only on a clock edge, so
  // outputs are judged from the second edge after the first assertion
  always @(posedge reg_clk) begin
    if (reset_seen && !active) begin
      settle++;
      if (settle >= 2) active = 1;
    end
  end

  // reg_ack stays low while the port or the core is in reset
  always @(negedge reg_rst_n) begin
    reset_seen = 1;
    if (direct_resets) active = 1;
    if (!hold_request_in_reset) reg_req = 1'b0;
    if (active) begin
      #1;
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");
    end
  end

  always @(posedge reg_clk) begin
    if (!core_rst_n) begin
      if (core_reset_edges < 1000) core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (active && !reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");

    // an acknowledge that the core raised just before its reset is still in the
    // synchronizer, so a rise is judged from the fourth reg_clk edge of the reset on
    if (active && reg_ack === 1'b1 && ack_before === 1'b0 && core_reset_edges > 3) begin
      fail("reg_ack rose while the core is in reset");
    end
    ack_before = reg_ack;
  end

  // one four-phase access; completed is 0 when a port reset abandoned it
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int cycles, limit;
    read_data = '0;
    completed = 0;

    @(posedge reg_clk);
    while ((!reg_rst_n && !hold_request_in_reset) || reg_ack === 1'b1) @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;

    // the port may first wait for the core to drop the acknowledge of an abandoned access
    limit = ACK_CYCLES + 1 + (abandoned ? ACK_CYCLES : 0);
    abandoned = 0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n && !hold_request_in_reset) begin
        reg_req <= 1'b0;
        abandoned = 1;
        return;
      end
      if (reg_ack === 1'b1) break;
      cycles++;
      if (!core_rst_n || !reg_rst_n) cycles = 0;
      if (cycles > limit) begin
        fail($sformatf("no reg_ack %0d cycles after reg_req (%s 0x%04x)", cycles, write ? "write" : "read", address));
        reg_req <= 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    if (cycles > longest_access) longest_access = cycles;

    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        completed = 1;
        abandoned = 1;
        return;
      end
      if (reg_ack !== 1'b1) break;
      cycles++;
      if (!core_rst_n) cycles = 0;
      if (cycles > ACK_CYCLES + 1) begin
        fail($sformatf("reg_ack still high %0d cycles after reg_req fell", cycles));
        return;
      end
    end
    completed = 1;
    accesses++;
  endtask

endmodule
