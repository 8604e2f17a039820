`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 20;
`elsif LEVEL_PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 2;
`endif

  localparam real PERIOD = 40.0;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int max_length = 4096;
  int total = -1;
  int length [CHAINS];
  int faults = 0;

  always #(PERIOD / 2) clock = ~clock;

  // every clock of the level runs from one shift clock, since no chain mixes clocks
`ifdef LEVEL_TOP
  ifp_top dut (
    .core_clk      (clock),
    .core_rst_n    (reset_n),
    .sensor_clk    (clock),
    .sensor_rst_n  (reset_n),
    .reg_clk       (clock),
    .reg_rst_n     (reset_n),
    .m_axi_arready (1'b0),
    .m_axi_rdata   ('0),
    .m_axi_rid     ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .sensor_in     ('0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`elsif LEVEL_PARTITION
  ifp_partition dut (
    .core_clk      (clock),
    .core_rst_n    (reset_n),
    .beat_valid    (1'b0),
    .beat_data     ('0),
    .beat_step     ('0),
    .spec_ready    (1'b0),
    .tbl_write     (1'b0),
    .tbl_addr      ('0),
    .tbl_data      ('0),
    .cfg_zpd_step  ('0),
    .cfg_bin_shift ('0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  scan_tiny dut (
    .core_clk   (clock),
    .core_rst_n (reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .d          ('0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  bit pattern [CHAINS][];

  task automatic make_patterns(input int steps);
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[steps];
      state = 16'hACE1 ^ 16'(chain * 40503);
      pattern[chain][0] = 1'b1;
      for (int step = 1; step < steps; step++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][step] = state[0];
      end
    end
  endtask

  // inputs change and outputs are read at the falling edge, half a period
  // away from the capturing edge
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    @(negedge clock);
    seen = scan_out;
    scan_in = value;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] next;
    logic [CHAINS-1:0] inverted;
    logic [CHAINS-1:0] marker_seen;
    int steps;
    int sum;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("total=%d", total));
    steps = 2 * max_length + 64;

    // shift mode from an unknown state; test_mode hands the reset pins to the flops
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;

    // flush zeros through every chain
    for (int step = 0; step < max_length + 8; step++) begin
      shift('0, seen);
    end
    shift('0, seen);
    inverted = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] === 1'b1) begin
        inverted[chain] = 1'b1;
      end else if (seen[chain] !== 1'b0) begin
        $display("FAIL chain %0d: reads %b after %0d zeros, so the chain is broken", chain, seen[chain], max_length + 8);
        faults++;
      end
    end

    // a leading one marks the length, the bits behind it check the pattern
    make_patterns(steps);
    marker_seen = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        next[chain] = pattern[chain][step];
      end
      shift(next, seen);
      seen ^= inverted;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!marker_seen[chain]) begin
          if (seen[chain] === 1'b1) begin
            marker_seen[chain] = 1'b1;
            length[chain] = step;
          end else if (seen[chain] !== 1'b0) begin
            marker_seen[chain] = 1'b1;
            length[chain] = -2;
            $display("FAIL chain %0d: reads %b while the zeros drain", chain, seen[chain]);
            faults++;
          end
        end else if (length[chain] >= 0 && seen[chain] !== pattern[chain][step - length[chain]]) begin
          $display("FAIL chain %0d: bit %0d of the pattern reads %b, expected %b", chain,
                   step - length[chain], seen[chain], pattern[chain][step - length[chain]]);
          faults++;
          length[chain] = -2;
        end
      end
    end

    sum = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == -1) begin
        $display("FAIL chain %0d: the marker never came out within %0d shifts", chain, steps);
        faults++;
      end else if (length[chain] >= 0 && inverted[chain]) begin
        $display("FAIL chain %0d: %0d flops, the pattern comes out inverted", chain, length[chain]);
        faults++;
        sum += length[chain];
      end else if (length[chain] >= 0) begin
        $display("chain %0d: %0d flops, pattern and polarity as shifted in", chain, length[chain]);
        sum += length[chain];
      end
    end
    if (total >= 0 && sum != total) begin
      $display("FAIL chains hold %0d flops, the netlist has %0d scan flops", sum, total);
      faults++;
    end
    if (total < 0) begin
      $display("FAIL no scan flop count given (+total=N)");
      faults++;
    end
    if (faults) begin
      $error("scan shift: %0d faults", faults);
    end else begin
      $display("scan shift: %0d chains pass, %0d flops", CHAINS, sum);
    end
    $finish;
  end

endmodule
