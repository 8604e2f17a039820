module ifp_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        running,
  input  logic        busy,
  input  logic [15:0] row,
  input  logic        error_valid,
  input  logic [5:0]  error_id,
  input  logic [7:0]  error_step,
  input  logic [15:0] error_row,
  input  logic        stray_response,
  output logic        start,
  output logic [31:0] frame_base,
  output logic [15:0] row_count,
  output logic [7:0]  zpd_step,
  output logic [3:0]  bin_shift,
  output logic        table_write,
  output logic        window_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_data
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        capture;
  logic        hold_write;
  logic [13:0] hold_address;
  logic [31:0] hold_data;
  logic [31:0] core_read_data;

  // The port is idle and ready (open) from the first cycle out of reset
  // while request and reg_ack are low, so requests are taken from the second
  // cycle out of reset, and the hold registers never load while the core may
  // still serve an abandoned access. The hold registers have no reset and
  // the core reads them across a reset of this side, as it reads the
  // request, so their enable and the request's rise take open, which a reset
  // can only lower. They also take the acknowledge's synchronizer inverted,
  // which this reset clears, but that synchronizer is low whenever the port
  // is open, since the reset's minimum length covers the core's acknowledge
  // falling, so clearing it first opens neither.
  // request side: idle (request 0, ack 0), waiting (1, 0), done (0, 1)
  logic request_next;
  logic reg_ack_next;
  logic open;

  assign capture = open && reg_req && !acknowledge_sync;

  always_comb begin
    request_next = request;
    reg_ack_next = reg_ack;
    if (capture) begin
      request_next = 1'b1;
    end else if (request && acknowledge_sync) begin
      request_next = 1'b0;
      reg_ack_next = 1'b1;
    end else if (reg_ack && !reg_req && !acknowledge_sync) begin
      reg_ack_next = 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      open <= 1'b0;
    end else begin
      request <= request_next;
      reg_ack <= reg_ack_next;
      open <= !request_next && !reg_ack_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (capture) begin
      hold_write <= reg_write;
      hold_address <= reg_addr[15:2];
      hold_data <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request && acknowledge_sync) begin
      reg_rdata <= core_read_data;
    end
  end

  // crossings
  ifp_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Only the port's own reset clears the acknowledge synchronizer, as it
  // clears every register that takes the synchronizer's output, so that
  // output changes on reg_clk edges alone. A core reset reaches this side
  // only as the acknowledge falling into the synchronizer's first stage; the
  // core's read data has no reset and holds through it. An acknowledge that
  // the core raised before its reset is therefore answered in the first
  // reg_clk cycles of the reset, with the data that it loaded, and an access
  // whose acknowledge the reset took first waits and is served after it.
  ifp_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  ifp_regport_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .request        (request_sync),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_data      (hold_data),
    .acknowledge    (acknowledge),
    .read_data      (core_read_data),
    .running        (running),
    .busy           (busy),
    .row            (row),
    .error_valid    (error_valid),
    .error_id       (error_id),
    .error_step     (error_step),
    .error_row      (error_row),
    .stray_response (stray_response),
    .start          (start),
    .frame_base     (frame_base),
    .row_count      (row_count),
    .zpd_step       (zpd_step),
    .bin_shift      (bin_shift),
    .table_write    (table_write),
    .window_write   (window_write),
    .table_address  (table_address),
    .table_data     (table_data)
  );

endmodule
