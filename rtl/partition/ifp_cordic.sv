module ifp_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vector_mode,
  input  logic        in_valid,
  input  logic [16:0] in_x,
  input  logic [16:0] in_y,
  input  logic [15:0] in_theta,
  output logic        out_valid,
  output logic [21:0] out_x,
  output logic [15:0] out_angle,
  output logic        busy
);

  localparam int ROTATIONS = 15;

  localparam logic [15:0] ANGLE [ROTATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1
  };

  logic               valid [ROTATIONS+1];
  logic signed [21:0] x [ROTATIONS+1];
  logic signed [21:0] y [ROTATIONS+1];
  logic [15:0]        angle [ROTATIONS+1];

  // quadrant correction
  logic signed [21:0] start_x;
  logic signed [21:0] start_y;
  logic               flip;
  logic [15:0]        start_angle;

  assign start_x = {{3{in_x[16]}}, in_x, 2'b00};
  assign start_y = {{3{in_y[16]}}, in_y, 2'b00};

  always_comb begin
    if (vector_mode) begin
      flip = in_x[16];
      start_angle = {flip, 15'd0};
    end else begin
      flip = in_theta[15] ^ in_theta[14];
      start_angle = {in_theta[15] ^ flip, in_theta[14:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    x[0] <= flip ? -start_x : start_x;
    y[0] <= flip ? -start_y : start_y;
    angle[0] <= start_angle;
  end

  // micro-rotations
  for (genvar i = 0; i < ROTATIONS; i++) begin : g_rotation
    logic clockwise;

    assign clockwise = vector_mode ? ~y[i][21] : angle[i][15];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end

    always_ff @(posedge clk) begin
      if (clockwise) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        angle[i+1] <= angle[i] + ANGLE[i];
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        angle[i+1] <= angle[i] - ANGLE[i];
      end
    end
  end

  assign out_valid = valid[ROTATIONS];
  assign out_x = x[ROTATIONS];
  assign out_angle = angle[ROTATIONS];

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i <= ROTATIONS; i++) begin
      busy = busy | valid[i];
    end
  end

endmodule
