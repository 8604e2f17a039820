module ifp_sensor_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] sensor_in,
  output logic [131:0] sensor_out
);

  logic [131:0] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      sensor_out <= '0;
    end else begin
      first_stage <= sensor_in;
      sensor_out <= first_stage;
    end
  end

endmodule
