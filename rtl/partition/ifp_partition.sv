module ifp_partition #(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_step,
  output logic         fill_ready,
  output logic         spec_valid,
  input  logic         spec_ready,
  output logic [31:0]  spec_data,
  output logic         spec_last,
  output logic [3:0]   spec_tag,
  input  logic         tbl_write,
  input  logic [7:0]   tbl_addr,
  input  logic [15:0]  tbl_data,
  input  logic [7:0]   cfg_zpd_step,
  input  logic [3:0]   cfg_bin_shift,
  output logic         busy,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic rst_n;

  // local reset stage, so the partition's reset tree starts at a flop
  // inside the partition instead of at the long net from the top
  ifp_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // beat input register
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic [7:0]   beat_step_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data_q <= beat_data;
    beat_step_q <= beat_step;
  end

  // return path check, partition part: a beat at the port reaches the corner
  // turn's bank ports in the next cycle
  always_ff @(negedge core_clk) begin
    if (rst_n) begin
      return_path_partition: assert (!$past(beat_valid)
                                     || (beat_valid_q && beat_data_q == $past(beat_data)
                                         && beat_step_q == $past(beat_step)));
    end
  end

  // window table
  logic        window_read;
  logic [7:0]  window_address;
  logic [15:0] window_read_data;

  ifp_window_table u_window (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .window_read      (window_read),
    .window_address   (window_address),
    .window_read_data (window_read_data)
  );

  // corner turn
  logic        lanes_ready;
  logic        load_start;
  logic        load_bank;
  logic        load_slot;
  logic        load_valid;
  logic        load_copy;
  logic [7:0]  load_step;
  logic [63:0] load_pixels;
  logic [63:0] load_means;
  logic [15:0] load_window;
  logic        load_last;
  logic        turn_holding;

  ifp_corner_turn #(
    .LANES (LANES)
  ) u_corner_turn (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid_q),
    .beat_data        (beat_data_q),
    .beat_step        (beat_step_q),
    .cfg_zpd_step     (cfg_zpd_step),
    .lanes_ready      (lanes_ready),
    .window_read_data (window_read_data),
    .fill_ready       (fill_ready),
    .window_read      (window_read),
    .window_address   (window_address),
    .load_start       (load_start),
    .load_bank        (load_bank),
    .load_slot        (load_slot),
    .load_valid       (load_valid),
    .load_copy        (load_copy),
    .load_step        (load_step),
    .load_pixels      (load_pixels),
    .load_means       (load_means),
    .load_window      (load_window),
    .load_last        (load_last),
    .holding          (turn_holding)
  );

  // lanes
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][31:0] out_data;
  logic [LANES-1:0][2:0]  out_tag;
  logic [LANES-1:0]       out_last;
  logic [LANES-1:0]       out_ready;

  assign lanes_ready = &lane_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic pair;

    // a single lane takes both pairs of a bank word in turn
    assign pair = (LANES == 1) ? load_slot : 1'(lane);

    ifp_lane u_lane (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .load_start      (load_start),
      .load_tag        ({load_bank, pair, 1'b0}),
      .load_valid      (load_valid),
      .load_copy       (load_copy),
      .load_step       (load_step),
      .load_pixel_even (pair ? load_pixels[47:32] : load_pixels[15:0]),
      .load_pixel_odd  (pair ? load_pixels[63:48] : load_pixels[31:16]),
      .load_mean_even  (pair ? load_means[47:32] : load_means[15:0]),
      .load_mean_odd   (pair ? load_means[63:48] : load_means[31:16]),
      .load_window     (load_window),
      .load_last       (load_last),
      .cfg_zpd_step    (cfg_zpd_step),
      .cfg_bin_shift   (cfg_bin_shift),
      .out_ready       (out_ready[lane]),
      .ready           (lane_ready[lane]),
      .out_valid       (out_valid[lane]),
      .out_data        (out_data[lane]),
      .out_tag         (out_tag[lane]),
      .out_last        (out_last[lane])
    );
  end

  // spectrum output
  ifp_spectrum_port #(
    .LANES (LANES)
  ) u_spectrum_port (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .lane_valid (out_valid),
    .lane_data  (out_data),
    .lane_tag   (out_tag),
    .lane_last  (out_last),
    .lane_ready (out_ready),
    .spec_valid (spec_valid),
    .spec_ready (spec_ready),
    .spec_data  (spec_data),
    .spec_last  (spec_last),
    .spec_tag   (spec_tag)
  );

  // a burst stays open from its load_start until its last word is taken, which
  // also covers words still inside a lane that already shows ready
  logic [1:0] open_bursts;
  logic       burst_done;

  assign burst_done = spec_valid & spec_ready & spec_last;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_bursts <= 2'd0;
      busy <= 1'b0;
    end else begin
      open_bursts <= open_bursts + {1'b0, load_start} - {1'b0, burst_done};
      busy <= turn_holding | (open_bursts != 2'd0);
    end
  end

endmodule
