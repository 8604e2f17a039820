module ifp_sensor_checker
  import ifp_tb_pkg::*;
(
  input  logic         sensor_clk,
  input  logic         sensor_rst_n,
  output logic [131:0] sensor_in,
  input  logic [131:0] sensor_out
);

  bit active = 0;
  bit reset_seen = 0;
  int settle = 0;
  int unsigned seed = 32'h5E45_0001;
  int edges_out_of_reset = 0;
  realtime released_at = -1.0;
  bit release_on_edge = 0;
  longint checked = 0;
  logic [131:0] driven [3];

  function automatic logic [131:0] random_word();
    logic [131:0] value;
    for (int part = 0; part < 5; part++) begin
      seed = next_random(seed);
      value[32*part +: 32] = (part == 4) ? {28'd0, seed[3:0]} : seed;
    end
    return value;
  endfunction

  initial begin
    sensor_in = '0;
    for (int index = 0; index < 3; index++) driven[index] = '0;
  end

  // from a random start, flops already in reset clear only on a clock edge, so
  // outputs are judged from the second edge after the first assertion
  always @(posedge sensor_clk) begin
    if (reset_seen && !active) begin
      settle++;
      if (settle >= 2) active = 1;
    end
  end

  always @(negedge sensor_rst_n) begin
    reset_seen = 1;
    release_on_edge = 0;
    if (direct_resets) active = 1;
    if (active) begin
      #1;
      if (!sensor_rst_n && sensor_out !== '0) fail("sensor_out not 0 while sensor_rst_n is low");
    end
  end

  // A word driven after edge k is on sensor_out between edges k+2 and k+3. The
  // pipeline leaves reset on the second edge after the release (at once in
  // test mode) and fills on the next two, so sensor_out is 0 up to the fourth
  // edge and exact from the fifth. A release in the very step of an edge may
  // count that edge or not.
  always @(posedge sensor_rst_n) released_at = $realtime;

  always @(posedge sensor_clk) begin
    logic [131:0] word;
    if ($realtime == released_at) release_on_edge = 1;
    if (!sensor_rst_n) begin
      edges_out_of_reset = 0;
      if (active && sensor_out !== '0) fail("sensor_out not 0 while sensor_rst_n is low");
    end else begin
      if (edges_out_of_reset < 1000) edges_out_of_reset++;
      if (active && edges_out_of_reset <= synchronizer_edges() + (release_on_edge ? 1 : 2) && sensor_out !== '0) begin
        fail($sformatf("sensor_out not 0 at edge %0d after the release", edges_out_of_reset));
      end
      if (active && edges_out_of_reset >= synchronizer_edges() + (release_on_edge ? 4 : 3)) begin
        if (sensor_out !== driven[2]) begin
          fail($sformatf("sensor_out 0x%033x, expected 0x%033x", sensor_out, driven[2]));
        end
        checked++;
      end
    end
    word = random_word();
    driven[2] = driven[1];
    driven[1] = driven[0];
    driven[0] = word;
    sensor_in <= word;
  end

endmodule
