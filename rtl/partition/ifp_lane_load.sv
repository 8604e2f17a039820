module ifp_lane_load (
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

  // mean removal and halving
  logic               valid_1;
  logic               last_1;
  logic               copy_1;
  logic [7:0]         address_1;
  logic signed [15:0] half_even_1;
  logic signed [15:0] half_odd_1;
  logic [16:0]        window_1;
  logic [16:0]        difference_even;
  logic [16:0]        difference_odd;
  logic [7:0]         offset;

  assign difference_even = {1'b0, load_pixel_even} - {1'b0, load_mean_even};
  assign difference_odd = {1'b0, load_pixel_odd} - {1'b0, load_mean_odd};
  assign offset = load_step - zpd_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= load_valid;
      last_1 <= load_valid & load_last;
    end
  end

  // the copy pass takes a weight of 65536, which passes the sample through unchanged
  always_ff @(posedge clk) begin
    copy_1 <= load_copy;
    address_1 <= load_copy ? {2'b00, offset[5:0]} : offset;
    half_even_1 <= difference_even[16:1];
    half_odd_1 <= difference_odd[16:1];
    window_1 <= load_copy ? 17'h10000 : {1'b0, load_window};
  end

  // window product by weight byte, rounding constant in the low product
  logic               valid_2;
  logic               last_2;
  logic               copy_2;
  logic [7:0]         address_2;
  logic signed [23:0] high_even_2;
  logic signed [23:0] low_even_2;
  logic signed [23:0] high_odd_2;
  logic signed [23:0] low_odd_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      last_2 <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    copy_2 <= copy_1;
    address_2 <= address_1;
    high_even_2 <= half_even_1 * $signed({1'b0, window_1[16:8]});
    low_even_2 <= half_even_1 * $signed({1'b0, window_1[7:0]}) + 24'sd32768;
    high_odd_2 <= half_odd_1 * $signed({1'b0, window_1[16:8]});
    low_odd_2 <= half_odd_1 * $signed({1'b0, window_1[7:0]}) + 24'sd32768;
  end

  // weighted sample and bank write
  logic signed [23:0] weighted_even;
  logic signed [23:0] weighted_odd;

  assign weighted_even = high_even_2 + (low_even_2 >>> 8);
  assign weighted_odd = high_odd_2 + (low_odd_2 >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= valid_2;
      write_last <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= ^address_2;
    write_address <= {copy_2, address_2[7:1]};
    write_data <= {weighted_odd[23:8], weighted_even[23:8]};
  end

  // range of the written words per region
  logic [2:0] main_wide;
  logic [2:0] free_wide;
  logic [2:0] word_wide;
  logic       write_region;

  function automatic logic [2:0] wide_bits(input logic [15:0] value);
    wide_bits[0] = value[15:12] != {4{value[15]}};
    wide_bits[1] = value[15:13] != {3{value[15]}};
    wide_bits[2] = value[15:14] != {2{value[15]}};
  endfunction

  assign word_wide = wide_bits(write_data[15:0]) | wide_bits(write_data[31:16]);
  assign write_region = write_address[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_wide <= 3'b000;
      free_wide <= 3'b000;
    end else if (load_start) begin
      main_wide <= 3'b000;
      free_wide <= 3'b000;
    end else if (write_valid) begin
      if (write_region) begin
        free_wide <= free_wide | word_wide;
      end else begin
        main_wide <= main_wide | word_wide;
      end
    end
  end

  function automatic logic [1:0] pass_shift(input logic [2:0] wide);
    if (wide[2]) begin
      pass_shift = 2'd3;
    end else if (wide[1]) begin
      pass_shift = 2'd2;
    end else if (wide[0]) begin
      pass_shift = 2'd1;
    end else begin
      pass_shift = 2'd0;
    end
  endfunction

  assign main_shift = pass_shift(main_wide);
  assign free_shift = pass_shift(free_wide);

endmodule
