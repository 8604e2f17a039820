module ifp_stream_checker
  import ifp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic [15:0] tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  // expected spectra of every model pair, one file per scene configuration
  logic [15:0] expected_z128_s4 [MODEL_PAIRS * 2 * BINS];
  logic [15:0] expected_z100_s2 [MODEL_PAIRS * 2 * BINS];
  logic [15:0] expected_z128_s0 [MODEL_PAIRS * 2 * BINS];

  initial begin
    $readmemh("tests/cases/expected_z128_s4.hex", expected_z128_s4);
    $readmemh("tests/cases/expected_z100_s2.hex", expected_z100_s2);
    $readmemh("tests/cases/expected_z128_s0.hex", expected_z128_s0);
  end

  function automatic logic [15:0] expected_bin(int index);
    case (expected_set)
      SET_Z100_S2: return expected_z100_s2[index];
      SET_Z128_S0: return expected_z128_s0[index];
      default:     return expected_z128_s4[index];
    endcase
  endfunction

  // settings from the test
  int expected_set = SET_Z128_S4;
  int row_count = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  longint stall_from = -1;
  longint stall_to = -1;
  int stall_on_tag = -1;
  int stall_length = 0;
  int unsigned seed = 32'h0BAD_5EED;

  // results
  bit active = 0;
  bit reset_seen = 0;
  int settle = 0;
  bit seen [MAX_ROWS * PIXELS];
  int group_last_tag [MAX_ROWS * GROUPS];
  int row_packets [MAX_ROWS];
  longint row_first_cycle [MAX_ROWS];
  longint row_last_cycle [MAX_ROWS];
  longint group_last_cycle [MAX_ROWS * GROUPS];
  int packets = 0;
  int aborted = 0;
  int bad_packets = 0;
  longint beats = 0;
  longint first_cycle = -1;
  longint last_cycle = -1;
  int complete_groups [4];
  int burst_log [$];
  longint burst_log_cycle [$];

  int          beat = 0;
  logic [15:0] packet_user = '0;
  bit          packet_bad = 0;
  bit          waiting = 0;
  logic [63:0] waiting_data = '0;
  logic [15:0] waiting_user = '0;
  logic        waiting_last = 0;
  int          edges_out_of_reset = 0;

  function automatic int unsigned draw(int unsigned range);
    seed = next_random(seed);
    return seed % range;
  endfunction

  function automatic void new_scene(int set, int rows);
    expected_set = set;
    row_count = rows;
    packets = 0;
    aborted = 0;
    bad_packets = 0;
    beats = 0;
    first_cycle = -1;
    last_cycle = -1;
    for (int part = 0; part < 4; part++) complete_groups[part] = 0;
    burst_log.delete();
    burst_log_cycle.delete();
    for (int index = 0; index < MAX_ROWS * PIXELS; index++) seen[index] = 0;
    for (int index = 0; index < MAX_ROWS * GROUPS; index++) group_last_tag[index] = -1;
    for (int row = 0; row < MAX_ROWS; row++) begin
      row_packets[row] = 0;
      row_first_cycle[row] = -1;
      row_last_cycle[row] = -1;
    end
    for (int index = 0; index < MAX_ROWS * GROUPS; index++) group_last_cycle[index] = -1;
  endfunction

  function automatic bit group_complete(int row, int group);
    for (int tag = 0; tag < 8; tag++) begin
      if (!seen[row * PIXELS + 8 * group + tag]) return 0;
    end
    return 1;
  endfunction

  // packets still missing from the first groups of a row
  function automatic int missing(int row, int groups);
    int count;
    count = 0;
    for (int pixel = 0; pixel < 8 * groups; pixel++) begin
      if (!seen[row * PIXELS + pixel]) count++;
    end
    return count;
  endfunction

  initial begin
    new_scene(SET_Z128_S4, 0);
  end

  // from a random start, flops already in reset clear only on a clock edge, so
  // outputs are judged from the second edge after the first assertion
  always @(posedge clk) begin
    if (reset_seen && !active) begin
      settle++;
      if (settle >= 2) active = 1;
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1;
    if (direct_resets) active = 1;
    if (active) begin
      #1;
      if (!rst_n && tvalid !== 1'b0) fail("m_axis_tvalid high while core_rst_n is low");
    end
  end

  function automatic void take_beat();
    int row, pixel, group, tag, pair, base;
    logic [15:0] bin_value, want;
    string side;

    if (beat == 0) begin
      packet_user = tuser;
      packet_bad = 0;
    end else if (tuser !== packet_user) begin
      fail($sformatf("TUSER changed within a packet from 0x%04x to 0x%04x", packet_user, tuser));
      packet_bad = 1;
    end
    row = int'(packet_user[15:10]);
    pixel = int'(packet_user[9:0]);
    group = pixel / 8;
    tag = pixel % 8;
    if (beat == 0 && row >= row_count) begin
      fail($sformatf("packet with TUSER 0x%04x names row %0d outside the scene", packet_user, row));
      packet_bad = 1;
    end
    if (beat == 0 && tag == stall_on_tag) begin
      stall_from = core_cycle;
      stall_to = core_cycle + stall_length;
      stall_on_tag = -1;
    end

    // four bins a beat, the lowest in bits 15:0
    pair = model_pair(row, group, tag / 2);
    side = (tag % 2 == 1) ? "odd" : "even";
    base = (2 * pair + tag % 2) * BINS;
    for (int lane = 0; lane < 4; lane++) begin
      bin_value = tdata[16*lane +: 16];
      want = expected_bin(base + 4 * beat + lane);
      if (bin_value !== want) begin
        if (!packet_bad) begin
          fail($sformatf("row %0d pixel %0d (model pair %0d %s) bin %0d is 0x%04x, expected 0x%04x",
                         row, pixel, pair, side, 4 * beat + lane, bin_value, want));
        end
        packet_bad = 1;
      end
    end
    beats++;

    if (tlast !== (beat == 31)) begin
      fail($sformatf("TLAST %b on beat %0d of the packet for row %0d pixel %0d", tlast, beat, row, pixel));
      packet_bad = 1;
    end
    if (tlast === 1'b1 || beat == 31) begin
      beat = 0;
      if (row < MAX_ROWS) begin
        if (seen[row * PIXELS + pixel]) begin
          fail($sformatf("second packet for row %0d pixel %0d", row, pixel));
        end
        seen[row * PIXELS + pixel] = 1;
        if (tag <= group_last_tag[row * GROUPS + group]) begin
          fail($sformatf("row %0d group %0d: tag %0d after tag %0d", row, group, tag,
                         group_last_tag[row * GROUPS + group]));
        end
        group_last_tag[row * GROUPS + group] = tag;
        if (group_complete(row, group)) complete_groups[group % 4]++;
        // with one lane a burst is the two spectra of one pair
        if (tag % 2 == 0) begin
          burst_log.push_back((row * GROUPS + group) * 4 + tag / 2);
          burst_log_cycle.push_back(core_cycle);
        end
        row_packets[row]++;
        if (row_first_cycle[row] < 0) row_first_cycle[row] = core_cycle;
        row_last_cycle[row] = core_cycle;
        group_last_cycle[row * GROUPS + group] = core_cycle;
      end
      if (packet_bad) bad_packets++;
      if (first_cycle < 0) first_cycle = core_cycle;
      last_cycle = core_cycle;
      packets++;
    end else begin
      beat++;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (beat != 0) aborted++;
      beat = 0;
      waiting = 0;
      edges_out_of_reset = 0;
      tready <= 1'b0;
    end else begin
      if (edges_out_of_reset < 1000) edges_out_of_reset++;
      if (active && edges_out_of_reset <= 2 && tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid high at edge %0d after the core reset release", edges_out_of_reset));
      end

      // valid holds with its payload until ready
      if (active && waiting && (tvalid !== 1'b1 || tdata !== waiting_data || tuser !== waiting_user ||
                                tlast !== waiting_last)) begin
        fail("stream beat changed or withdrawn before TREADY");
      end
      waiting = 0;
      if (active && tvalid === 1'b1) begin
        if (tready) begin
          take_beat();
        end else begin
          waiting = 1;
          waiting_data = tdata;
          waiting_user = tuser;
          waiting_last = tlast;
        end
      end

      if (core_cycle >= stall_from && core_cycle < stall_to) begin
        tready <= 1'b0;
      end else if (ready_mode == READY_RANDOM) begin
        tready <= (draw(100) < ready_percent);
      end else begin
        tready <= 1'b1;
      end
    end
  end

endmodule
