module ifp_group_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [6:0] push_group,
  input  logic [5:0] push_row,
  input  logic       pop,
  output logic [6:0] head_group,
  output logic [5:0] head_row,
  output logic       full,
  output logic       empty
);

  localparam int DEPTH = 3;

  logic [1:0] count;
  logic [1:0] write_index;
  logic [DEPTH-1:0][6:0] entry_group;
  logic [DEPTH-1:0][5:0] entry_row;

  assign full = count == 2'(DEPTH);
  assign empty = count == 2'd0;
  assign head_group = entry_group[0];
  assign head_row = entry_row[0];
  assign write_index = pop ? count - 2'd1 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        entry_group[index] <= entry_group[index + 1];
        entry_row[index] <= entry_row[index + 1];
      end
    end
    if (push) begin
      entry_group[write_index] <= push_group;
      entry_row[write_index] <= push_row;
    end
  end

endmodule
