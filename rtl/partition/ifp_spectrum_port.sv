module ifp_spectrum_port #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_data,
  input  logic [LANES-1:0][2:0]  lane_tag,
  input  logic [LANES-1:0]       lane_last,
  output logic [LANES-1:0]       lane_ready,
  output logic                   spec_valid,
  input  logic                   spec_ready,
  output logic [31:0]            spec_data,
  output logic                   spec_last,
  output logic [3:0]             spec_tag
);

  logic        selected;
  logic        take;
  logic [LANES-1:0] head_valid;
  logic [31:0] head_data [LANES];
  logic [2:0]  head_tag [LANES];
  logic        head_last [LANES];

  // two-word buffer per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    logic [1:0]  count;
    logic        push;
    logic        pop;
    logic [31:0] tail_data;
    logic [2:0]  tail_tag;
    logic        tail_last;

    assign lane_ready[lane] = ~count[1];
    assign push = lane_valid[lane] & ~count[1];
    assign pop = take & (selected == 1'(lane));
    assign head_valid[lane] = count != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else begin
        count <= count + {1'b0, push} - {1'b0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        tail_data <= lane_data[lane];
        tail_tag <= lane_tag[lane];
        tail_last <= lane_last[lane];
      end
      if (pop) begin
        head_data[lane] <= push ? lane_data[lane] : tail_data;
        head_tag[lane] <= push ? lane_tag[lane] : tail_tag;
        head_last[lane] <= push ? lane_last[lane] : tail_last;
      end else if (push && count == 2'd0) begin
        head_data[lane] <= lane_data[lane];
        head_tag[lane] <= lane_tag[lane];
        head_last[lane] <= lane_last[lane];
      end
    end
  end

  // a single lane is always selected, so no index can leave the arrays
  if (LANES == 1) begin : g_one_lane
    assign selected = 1'b0;
  end else begin : g_two_lanes
    logic current;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current <= 1'b0;
      end else if (take && head_tag[current][0]) begin
        current <= ~current;
      end
    end

    assign selected = current;
  end

  // even and odd word of one lane, then the next lane
  assign spec_valid = head_valid[selected];
  assign spec_data = head_data[selected];
  assign spec_tag = {1'b0, head_tag[selected]};
  assign spec_last = head_last[selected] & (selected == 1'(LANES - 1));
  assign take = spec_valid & spec_ready;

endmodule
