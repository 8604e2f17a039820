module ifp_corner_turn_synced (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_step,
  input  logic [7:0]   cfg_zpd_step,
  input  logic         lanes_ready,
  input  logic [15:0]  window_read_data,
  output logic         fill_ready,
  output logic         window_read,
  output logic [7:0]   window_address,
  output logic         load_start,
  output logic         load_bank,
  output logic         load_slot,
  output logic         load_valid,
  output logic         load_copy,
  output logic [7:0]   load_step,
  output logic [63:0]  load_pixels,
  output logic [63:0]  load_means,
  output logic [15:0]  load_window,
  output logic         load_last,
  output logic         holding
);

  logic rst_n_sync;

  // the reset as the partition gives it, held for two edges at least
  ifp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n_sync)
  );

  ifp_corner_turn #(
    .LANES (1)
  ) u_corner_turn (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .test_mode        (1'b0),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_step        (beat_step),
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
    .holding          (holding)
  );

endmodule
