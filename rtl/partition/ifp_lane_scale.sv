module ifp_lane_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  shift,
  input  logic        in_valid,
  input  logic [21:0] in_x,
  output logic        out_valid,
  output logic [15:0] out_bin,
  output logic        busy
);

  // gain compensation 19898 = 77 * 256 + 186
  logic               valid_1;
  logic signed [29:0] high_1;
  logic signed [29:0] low_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_1 <= $signed(in_x) * $signed(30'sd77);
    low_1 <= $signed(in_x) * $signed(30'sd186);
  end

  logic               valid_2;
  logic signed [36:0] product_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    product_2 <= {high_1[28:0], 8'd0} + 37'(low_1);
  end

  // shift right by 17 + S - E, one place short of the rounding position
  logic               valid_3;
  logic signed [31:0] shifted_3;
  logic [4:0]         distance;
  logic signed [36:0] shifted;

  assign distance = 5'(shift - 6'd5);
  assign shifted = product_2 >>> distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    shifted_3 <= shifted[36:5];
  end

  // round half up and saturate
  logic signed [32:0] rounded;

  assign rounded = (33'(shifted_3) + 33'sd1) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded > 33'sd32767) begin
      out_bin <= 16'h7fff;
    end else if (rounded < -33'sd32768) begin
      out_bin <= 16'h8000;
    end else begin
      out_bin <= rounded[15:0];
    end
  end

  assign busy = valid_1 | valid_2 | valid_3 | out_valid;

endmodule
