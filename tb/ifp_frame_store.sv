module ifp_frame_store
  import ifp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [127:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // test data
  logic [15:0] interferogram [STEPS * 2 * MODEL_PAIRS];
  logic [15:0] registration [STEPS];

  initial begin
    $readmemh("tests/cases/interferograms.hex", interferogram);
    $readmemh("tests/cases/registration.hex", registration);
  end

  // settings from the test
  logic [31:0] frame_base = '0;
  int row_count = 0;
  int mode = MODE_RANDOM;
  int latency_min = 4;
  int latency_max = 120;
  int arready_percent = 100;
  int burst_size = IDS;
  int hold_interval = 2000;
  longint issue_limit = -1;
  int release_budget = -1;
  bit oldest_first = 0;
  int unsigned seed = 32'h1234_5678;

  // error injection by return number
  int inject_return [16];
  logic [1:0] inject_resp [16];
  int inject_count = 0;
  longint inject_from_cycle = -1;
  logic [1:0] inject_from_resp = 2'b10;

  // results
  bit active = 0;
  bit reset_seen = 0;
  int settle = 0;
  longint issued = 0;
  longint returned = 0;
  longint last_ar_cycle = 0;
  bit first_error_valid = 0;
  logic [5:0] first_error_id = '0;
  int first_error_step = 0;
  int first_error_row = 0;
  logic [31:0] error_araddr = '0;
  logic [5:0] last_error_id = '0;
  int last_error_step = 0;
  int last_error_row = 0;
  int holds_done = 0;
  int hold_fewest_ids = IDS;
  int bursts_done = 0;
  int max_outstanding = 0;
  longint closest_start = 1000000;
  int landed_groups [4];
  longint return_checked = 0;
  int most_ids_held = 0;

  // outstanding reads by ID
  bit          busy [IDS];
  bit          sent [IDS];
  bit          in_burst [IDS];
  int          entry_row [IDS];
  int          entry_group [IDS];
  int          entry_step [IDS];
  longint      entry_ready [IDS];
  longint      entry_order [IDS];

  // landed beats of the last eight groups, by global group number modulo 8
  int          landed [8];
  longint      landed_cycle [8];

  bit          ar_waiting = 0;
  logic [31:0] ar_waiting_addr = '0;
  logic [5:0]  ar_waiting_id = '0;
  int          edges_out_of_reset = 0;
  realtime     released_at = -1.0;
  bit          release_on_edge = 0;
  bit          burst_draining = 0;
  bit          holding = 0;
  logic [5:0]  held_id = '0;
  longint      hold_issues = 0;
  logic [IDS-1:0] hold_ids = '0;
  longint      returns_since_hold = 0;
  bit          group_started = 0;
  int          return_number = 0;
  longint      negedges = 0;
  bit [2:0]    recent_returns = '0;

  // handshakes of beats still on their way to the corner-turn banks
  longint      landings [$];

  function automatic int unsigned draw(int unsigned range);
    seed = next_random(seed);
    return (range == 0) ? 0 : seed % range;
  endfunction

  function automatic logic [127:0] beat_data(int row, int group, int step);
    logic [127:0] value;
    for (int pixel = 0; pixel < 8; pixel++) begin
      int pair;
      pair = model_pair(row, group, pixel / 2);
      value[16*pixel +: 16] = interferogram[(2 * pair + pixel % 2) * STEPS + step];
    end
    return value;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id]) count++;
    end
    return count;
  endfunction

  function automatic void drop_all();
    for (int id = 0; id < IDS; id++) begin
      busy[id] = 0;
      sent[id] = 0;
      in_burst[id] = 0;
    end
    holding = 0;
    burst_draining = 0;
    ar_waiting = 0;
    recent_returns = '0;
    landings.delete();
  endfunction

  function automatic void new_scene(logic [31:0] base, int rows);
    frame_base = base;
    row_count = rows;
    issued = 0;
    returned = 0;
    return_number = 0;
    returns_since_hold = longint'(hold_interval);
    group_started = 0;
    for (int part = 0; part < 4; part++) landed_groups[part] = 0;
    for (int slot = 0; slot < 8; slot++) begin
      landed[slot] = STEPS;
      landed_cycle[slot] = 0;
    end
  endfunction

  function automatic void clear_errors();
    first_error_valid = 0;
  endfunction

  function automatic void add_error(int number, logic [1:0] response);
    inject_return[inject_count] = number;
    inject_resp[inject_count] = response;
    inject_count++;
  endfunction

  initial begin
    drop_all();
    new_scene('0, 0);
    for (int index = 0; index < 16; index++) begin
      inject_return[index] = -1;
      inject_resp[index] = 2'b00;
    end
  end

  // from a random start, flops already in reset clear only on a clock edge, so
  // outputs are judged from the second edge after the first assertion
  always @(posedge clk) begin
    if (reset_seen && !active) begin
      settle++;
      if (settle >= 2) active = 1;
    end
  end

  // outputs low from the assertion, as the frame store interconnect shares the core reset
  always @(negedge rst_n) begin
    reset_seen = 1;
    release_on_edge = 0;
    if (direct_resets) active = 1;
    if (active) begin
      #1;
      if (!rst_n && (arvalid !== 1'b0 || rready !== 1'b0)) begin
        fail($sformatf("m_axi_arvalid %b m_axi_rready %b while core_rst_n is low", arvalid, rready));
      end
    end
  end

  function automatic void decode(input logic [31:0] address, output int row, output int group, output int step);
    logic [31:0] offset;
    int frame;
    offset = address - frame_base;
    frame = int'(offset[31:19]);
    step = int'(offset[18:11]);
    group = int'(offset[10:4]);
    row = int'((frame - int'(registration[step])) & 16'h1FFF);
  endfunction

  function automatic void take_address();
    int step, group, row;
    longint expected_row, expected_group, expected_step;
    int global_group, previous;

    if (arlen !== 8'd0 || arsize !== 3'd4 || arburst !== 2'd1) begin
      fail($sformatf("read ARLEN %0d ARSIZE %0d ARBURST %0d", arlen, arsize, arburst));
    end
    if (busy[arid]) begin
      fail($sformatf("read ID %0d issued while outstanding", arid));
    end

    decode(araddr, row, group, step);
    if (araddr[3:0] != frame_base[3:0]) begin
      fail($sformatf("read address 0x%08x is not on a beat", araddr));
    end

    // rows, groups and steps are issued in order
    expected_row = issued / (GROUPS * STEPS);
    expected_group = (issued / STEPS) % GROUPS;
    expected_step = issued % STEPS;
    if (expected_row >= row_count) begin
      fail($sformatf("read 0x%08x beyond the scene of %0d rows", araddr, row_count));
    end else if (row != expected_row || group != expected_group || step != expected_step) begin
      fail($sformatf("read %0d at 0x%08x is row %0d group %0d step %0d, expected row %0d group %0d step %0d",
                     issued, araddr, row, group, step, expected_row, expected_group, expected_step));
    end

    // a group starts only after every beat of the previous group of its partition was
    // written, four cycles after its handshake, and the start wait of one cycle has passed
    if (expected_step == 0) begin
      global_group = int'(expected_row) * GROUPS + int'(expected_group);
      if (global_group >= 4) begin
        previous = (global_group - 4) % 8;
        if (core_cycle - landed_cycle[previous] < closest_start) closest_start = core_cycle - landed_cycle[previous];
        if (landed[previous] != STEPS) begin
          fail($sformatf("group %0d started with %0d of 256 beats of group %0d landed",
                         global_group, landed[previous], global_group - 4));
        end else if (core_cycle < landed_cycle[previous] + 6) begin
          fail($sformatf("group %0d started %0d cycles after the last beat of group %0d",
                         global_group, core_cycle - landed_cycle[previous], global_group - 4));
        end
      end
      landed[global_group % 8] = 0;
      group_started = 1;
    end

    busy[arid] = 1;
    sent[arid] = 0;
    in_burst[arid] = 0;
    entry_row[arid] = row;
    entry_group[arid] = group;
    entry_step[arid] = step;
    entry_ready[arid] = core_cycle + latency_min + draw(latency_max - latency_min + 1);
    entry_order[arid] = issued;
    issued++;
    last_ar_cycle = core_cycle;
    if (holding) begin
      hold_issues++;
      hold_ids[arid] = 1;
    end
  endfunction

  function automatic void land_beat();
    int global_group;
    landings.push_back(negedges);

    // the address register as it stands at the handshake, which in test mode
    // names the read whose fields every ID table entry holds
    if (rresp != 2'b00) error_araddr = araddr;
    global_group = entry_row[rid] * GROUPS + entry_group[rid];
    landed[global_group % 8]++;
    landed_cycle[global_group % 8] = core_cycle;
    if (landed[global_group % 8] == STEPS) landed_groups[global_group % 4]++;
    busy[rid] = 0;
    sent[rid] = 0;
    in_burst[rid] = 0;
    returned++;
    returns_since_hold++;
  endfunction

  // the oldest outstanding read is kept back until the gather can issue nothing more;
  // a hold starts as the gather opens a group, so that its 256 reads cycle the other IDs
  function automatic void update_hold();
    int count;
    longint oldest;
    if (mode != MODE_HOLD_OLDEST) begin
      holding = 0;
      return;
    end
    count = outstanding();
    if (!holding && group_started && returns_since_hold >= hold_interval && count > 0) begin
      oldest = -1;
      for (int id = 0; id < IDS; id++) begin
        if (busy[id] && !sent[id] && (oldest < 0 || entry_order[id] < oldest)) begin
          oldest = entry_order[id];
          held_id = 6'(id);
        end
      end
      if (oldest >= 0) begin
        holding = 1;
        group_started = 0;
        hold_issues = 0;
        hold_ids = '0;
      end
    end else if (holding && count == 1 && core_cycle - last_ar_cycle >= 64) begin
      holding = 0;
      returns_since_hold = 0;
      holds_done++;
      if ($countones(hold_ids) < hold_fewest_ids) hold_fewest_ids = $countones(hold_ids);
      $display("frame store: read ID %0d (row %0d group %0d step %0d) returned last, after %0d later reads under %0d IDs",
               held_id, entry_row[held_id], entry_group[held_id], entry_step[held_id], hold_issues, $countones(hold_ids));
    end
    group_started = 0;
  endfunction

  function automatic int pick();
    int start, count;
    longint oldest;
    count = outstanding();
    start = int'(draw(IDS));
    if (release_budget == 0) return -1;
    if (oldest_first) begin
      start = -1;
      for (int id = 0; id < IDS; id++) begin
        if (busy[id] && !sent[id] && (start < 0 || entry_order[id] < oldest)) begin
          start = id;
          oldest = entry_order[id];
        end
      end
      return start;
    end
    if (mode == MODE_BURST) begin
      if (!burst_draining && count > 0 && (count >= burst_size || core_cycle - last_ar_cycle >= 32)) begin
        burst_draining = 1;
        bursts_done++;
        for (int id = 0; id < IDS; id++) in_burst[id] = busy[id];
      end
      if (burst_draining) begin
        for (int index = 0; index < IDS; index++) begin
          int id;
          id = (start + index) % IDS;
          if (busy[id] && !sent[id] && in_burst[id]) return id;
        end
        burst_draining = 0;
      end
      return -1;
    end
    for (int index = 0; index < IDS; index++) begin
      int id;
      id = (start + index) % IDS;
      if (busy[id] && !sent[id] && entry_ready[id] <= core_cycle && !(holding && id == int'(held_id))) begin
        return id;
      end
    end
    return -1;
  endfunction

  // a release in the very step of an edge may count that edge or not
  always @(posedge rst_n) released_at = $realtime;

  always @(posedge clk or negedge rst_n) begin
    if (clk && $realtime == released_at) release_on_edge = 1;
    if (!rst_n) begin
      drop_all();
      edges_out_of_reset = 0;
      rvalid <= 1'b0;
      arready <= 1'b0;
      rlast <= 1'b1;
      rresp <= 2'b00;
      rid <= '0;
      rdata <= '0;
    end else begin
      int id;
      int held;
      bit free;
      if (edges_out_of_reset < 1000) edges_out_of_reset++;

      // valid and ready around the release: the logic leaves reset on the
      // second edge after it (at once in test mode), and RREADY rises on the next
      if (active && edges_out_of_reset <= synchronizer_edges() + (release_on_edge ? 0 : 1)
          && (arvalid !== 1'b0 || rready !== 1'b0)) begin
        fail($sformatf("m_axi_arvalid %b m_axi_rready %b at edge %0d after the core reset release",
                       arvalid, rready, edges_out_of_reset));
      end
      if (active && edges_out_of_reset >= synchronizer_edges() + (release_on_edge ? 3 : 2) && rready !== 1'b1) begin
        fail($sformatf("m_axi_rready low at edge %0d after the core reset release", edges_out_of_reset));
      end

      // An ID is taken as its address is presented and stays with the block
      // until cycle 4 of its R handshake, so the IDs held are the one on the
      // AR channel, those outstanding here and those returned at the last
      // three edges. With all 64 held, no read can be presented.
      held = outstanding() + $countones(recent_returns) + ((arvalid === 1'b1) ? 1 : 0);
      if (held > most_ids_held) most_ids_held = held;
      recent_returns = recent_returns << 1;

      // read data handshake
      free = !rvalid;
      if (rvalid && rready === 1'b1) begin
        land_beat();
        recent_returns[0] = 1'b1;
        free = 1;
      end

      // address handshake
      if (active && ar_waiting && (arvalid !== 1'b1 || araddr !== ar_waiting_addr || arid !== ar_waiting_id)) begin
        fail($sformatf("read address changed before ARREADY (valid %b, 0x%08x ID %0d, was 0x%08x ID %0d)",
                       arvalid, araddr, arid, ar_waiting_addr, ar_waiting_id));
      end
      ar_waiting = 0;
      if (active && arvalid === 1'b1) begin
        if (arready) begin
          take_address();
        end else begin
          ar_waiting = 1;
          ar_waiting_addr = araddr;
          ar_waiting_id = arid;
        end
      end
      if (outstanding() > max_outstanding) max_outstanding = outstanding();

      // next response
      update_hold();
      if (free) begin
        id = pick();
        if (id >= 0) begin
          logic [1:0] response;
          response = 2'b00;
          for (int index = 0; index < inject_count; index++) begin
            if (inject_return[index] == return_number) response = inject_resp[index];
          end
          if (inject_from_cycle >= 0 && core_cycle >= inject_from_cycle) begin
            response = inject_from_resp;
            inject_from_cycle = -1;
          end
          if (response != 2'b00) begin
            last_error_id = 6'(id);
            last_error_step = entry_step[id];
            last_error_row = entry_row[id];
            if (!first_error_valid) begin
              first_error_valid = 1;
              first_error_id = 6'(id);
              first_error_step = entry_step[id];
              first_error_row = entry_row[id];
            end
          end
          return_number++;
          if (release_budget > 0) release_budget--;
          sent[id] = 1;
          rvalid <= 1'b1;
          rid <= 6'(id);
          rresp <= response;
          rlast <= 1'b1;
          rdata <= beat_data(entry_row[id], entry_group[id], entry_step[id]);
        end else begin
          rvalid <= 1'b0;
        end
      end

      arready <= (draw(100) < arready_percent) && (issue_limit < 0 || issued < issue_limit);
    end
  end

  // The return-path assertions of the RTL check every beat that reaches its
  // bank write in cycle 4 with no core reset before it. Those are counted here.
  always @(negedge clk) begin
    negedges++;
    while (landings.size() > 0 && negedges - landings[0] >= 4) begin
      void'(landings.pop_front());
      return_checked++;
    end
  end

endmodule
