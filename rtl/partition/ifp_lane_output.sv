module ifp_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  pair,
  input  logic        in_valid,
  input  logic [15:0] in_bin,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_tag,
  output logic        out_last
);

  // bins arrive as even and odd pixel of each bin in turn, so a count replaces a tag
  logic [7:0]  position;
  logic        in_odd;
  logic [6:0]  in_index;

  assign in_odd = position[0];
  assign in_index = position[7:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else if (in_valid) begin
      position <= position + 8'd1;
    end
  end

  // even bins wait for their odd neighbour
  logic [15:0] low_even;
  logic [15:0] low_odd;
  logic        word_done;

  assign word_done = in_valid & in_index[0];

  always_ff @(posedge clk) begin
    if (in_valid && !in_index[0]) begin
      if (in_odd) begin
        low_odd <= in_bin;
      end else begin
        low_even <= in_bin;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (word_done) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      out_data <= {in_bin, in_odd ? low_odd : low_even};
      out_tag <= {pair, in_odd};
      out_last <= in_odd & (in_index == 7'd127);
    end
  end

endmodule
