module ifp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sensor_clk,
  input  logic         sensor_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  output logic [31:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [63:0]  m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [131:0] sensor_in,
  output logic [131:0] sensor_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic        core_rst_n_sync;
  logic        sensor_rst_n_sync;
  logic        reg_rst_n_sync;

  logic        start;
  logic        running;
  logic [15:0] row;
  logic [31:0] frame_base;
  logic [15:0] row_count;
  logic [7:0]  zpd_step;
  logic [3:0]  bin_shift;
  logic        table_write;
  logic        window_write;
  logic [7:0]  table_address;
  logic [15:0] table_data;
  logic        error_valid;
  logic [5:0]  error_id;
  logic [7:0]  error_step;
  logic [15:0] error_row;
  logic        stray_response;

  logic [3:0]        fill_ready;
  logic [3:0]        beat_valid;
  logic [127:0]      beat_data;
  logic [7:0]        beat_step;
  logic [3:0]        partition_busy;
  logic [3:0]        spec_valid;
  logic [3:0]        spec_ready;
  logic [3:0][31:0]  spec_data;
  logic [3:0]        spec_last;
  logic [3:0][3:0]   spec_tag;
  logic [3:0][6:0]   head_group;
  logic [3:0][5:0]   head_row;
  logic [3:0]        pop;
  logic              merge_empty;

  // the layout stitches the partition chains to the top pins, so the RTL
  // leaves them open here and ties the pins low
  logic [15:0]       partition_scan_out;

  assign scan_out = 20'd0;

  // resets
  ifp_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  ifp_reset_sync u_sensor_reset_sync (
    .clk        (sensor_clk),
    .rst_n      (sensor_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (sensor_rst_n_sync)
  );

  ifp_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_rst_n_sync)
  );

  // pass-through bus
  ifp_sensor_pipe u_sensor_pipe (
    .clk        (sensor_clk),
    .rst_n      (sensor_rst_n_sync),
    .sensor_in  (sensor_in),
    .sensor_out (sensor_out)
  );

  // register port
  ifp_regport u_regport (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n_sync),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .running       (running),
    .busy          (|partition_busy),
    .row           (row),
    .error_valid   (error_valid),
    .error_id      (error_id),
    .error_step    (error_step),
    .error_row     (error_row),
    .stray_response (stray_response),
    .start         (start),
    .frame_base    (frame_base),
    .row_count     (row_count),
    .zpd_step      (zpd_step),
    .bin_shift     (bin_shift),
    .table_write   (table_write),
    .window_write  (window_write),
    .table_address (table_address),
    .table_data    (table_data)
  );

  // gather and return path
  ifp_gather u_gather (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .start         (start),
    .frame_base    (frame_base),
    .row_count     (row_count),
    .running       (running),
    .row           (row),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .fill_ready    (fill_ready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_step     (beat_step),
    .error_valid   (error_valid),
    .error_id      (error_id),
    .error_step    (error_step),
    .error_row     (error_row),
    .stray_response (stray_response),
    .head_group    (head_group),
    .head_row      (head_row),
    .pop           (pop),
    .merge_empty   (merge_empty)
  );

  // partitions, west to east
  ifp_partition u_partition0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .beat_valid    (beat_valid[0]),
    .beat_data     (beat_data),
    .beat_step     (beat_step),
    .fill_ready    (fill_ready[0]),
    .spec_valid    (spec_valid[0]),
    .spec_ready    (spec_ready[0]),
    .spec_data     (spec_data[0]),
    .spec_last     (spec_last[0]),
    .spec_tag      (spec_tag[0]),
    .tbl_write     (window_write),
    .tbl_addr      (table_address),
    .tbl_data      (table_data),
    .cfg_zpd_step  (zpd_step),
    .cfg_bin_shift (bin_shift),
    .busy          (partition_busy[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (partition_scan_out[3:0])
  );

  ifp_partition u_partition1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .beat_valid    (beat_valid[1]),
    .beat_data     (beat_data),
    .beat_step     (beat_step),
    .fill_ready    (fill_ready[1]),
    .spec_valid    (spec_valid[1]),
    .spec_ready    (spec_ready[1]),
    .spec_data     (spec_data[1]),
    .spec_last     (spec_last[1]),
    .spec_tag      (spec_tag[1]),
    .tbl_write     (window_write),
    .tbl_addr      (table_address),
    .tbl_data      (table_data),
    .cfg_zpd_step  (zpd_step),
    .cfg_bin_shift (bin_shift),
    .busy          (partition_busy[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (partition_scan_out[7:4])
  );

  ifp_partition u_partition2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .beat_valid    (beat_valid[2]),
    .beat_data     (beat_data),
    .beat_step     (beat_step),
    .fill_ready    (fill_ready[2]),
    .spec_valid    (spec_valid[2]),
    .spec_ready    (spec_ready[2]),
    .spec_data     (spec_data[2]),
    .spec_last     (spec_last[2]),
    .spec_tag      (spec_tag[2]),
    .tbl_write     (window_write),
    .tbl_addr      (table_address),
    .tbl_data      (table_data),
    .cfg_zpd_step  (zpd_step),
    .cfg_bin_shift (bin_shift),
    .busy          (partition_busy[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (partition_scan_out[11:8])
  );

  ifp_partition u_partition3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .beat_valid    (beat_valid[3]),
    .beat_data     (beat_data),
    .beat_step     (beat_step),
    .fill_ready    (fill_ready[3]),
    .spec_valid    (spec_valid[3]),
    .spec_ready    (spec_ready[3]),
    .spec_data     (spec_data[3]),
    .spec_last     (spec_last[3]),
    .spec_tag      (spec_tag[3]),
    .tbl_write     (window_write),
    .tbl_addr      (table_address),
    .tbl_data      (table_data),
    .cfg_zpd_step  (zpd_step),
    .cfg_bin_shift (bin_shift),
    .busy          (partition_busy[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (partition_scan_out[15:12])
  );

  // Return path check, top part, on the falling edge like the other checks.
  // The R handshake is cycle 1, and its beat must be at one partition's beat
  // port in cycle 3, unless it was flagged stray in cycle 2 and reaches none.
  // The partition checks its own part, so that the bank write is in cycle 4
  // (the limit is 5).
  always_ff @(negedge core_clk) begin
    if (core_rst_n_sync) begin
      return_path_top: assert (!$past(m_axi_rvalid && m_axi_rready, 2)
                               || ($past(stray_response) && beat_valid == 4'd0)
                               || (!$past(stray_response) && $onehot(beat_valid)
                                   && beat_data == $past(m_axi_rdata, 2)));
    end
  end

  // merge and stream
  ifp_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .spec_valid    (spec_valid),
    .spec_ready    (spec_ready),
    .spec_data     (spec_data),
    .spec_last     (spec_last),
    .spec_tag      (spec_tag),
    .head_group    (head_group),
    .head_row      (head_row),
    .pop           (pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .empty         (merge_empty)
  );

endmodule
