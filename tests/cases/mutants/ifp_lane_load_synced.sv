module ifp_lane_load_synced (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_start,
  input  logic        load_valid,
  input  logic        load_copy,
  input  logic [7:0]  load_step,
  input  logic [15:0] load_pixel_even,
  input  logic [15:0] load_pixel_odd,
  input  logic [15:0] load_mean_even,
  input  logic [15:0] load_mean_odd,
  input  logic [15:0] load_window,
  input  logic        load_last,
  input  logic [7:0]  zpd_step,
  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        write_last,
  output logic [1:0]  main_shift,
  output logic [1:0]  free_shift
);

  logic rst_n_sync;

  // the reset as the partition gives it, held for two edges at least
  ifp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n_sync)
  );

  ifp_lane_load u_load (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .load_start      (load_start),
    .load_valid      (load_valid),
    .load_copy       (load_copy),
    .load_step       (load_step),
    .load_pixel_even (load_pixel_even),
    .load_pixel_odd  (load_pixel_odd),
    .load_mean_even  (load_mean_even),
    .load_mean_odd   (load_mean_odd),
    .load_window     (load_window),
    .load_last       (load_last),
    .zpd_step        (zpd_step),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_last      (write_last),
    .main_shift      (main_shift),
    .free_shift      (free_shift)
  );

endmodule
