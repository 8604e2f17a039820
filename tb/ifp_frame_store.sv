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

  // one stray beat at a time, cleared to STRAY_NONE once it is sent
  int stray_kind = STRAY_NONE;
  int stray_delay = 1;
  logic [1:0] stray_resp = 2'b00;
  bit stray_new_data = 0;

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
  int fewest_reuse_edges = 1000;
  int outstanding_at_reset = 0;
  int strays_sent = 0;
  logic [5:0] stray_id = '0;
  int stray_step = 0;
  int stray_row = 0;
  longint stray_cycle = 0;

  // outstanding reads by ID
  bit          busy [IDS];
  bit          sent [IDS];
  bit          in_burst [IDS];
  int          entry_row [IDS];
  int          entry_group [IDS];
  int          entry_step [IDS];
  longint      entry_ready [IDS];
  longint      entry_order [IDS];

  // read IDs since the last core reset, and those outstanding at it
  bit          issued_since_reset [IDS];
  bit          held_at_reset [IDS];
  longint      returned_cycle [IDS];
  bit          in_reset = 0;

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

  // stray beat sequence
  localparam int STATE_IDLE = 0;
  localparam int STATE_FREEZE = 1;
  localparam int STATE_SOURCE = 2;
  localparam int STATE_GAP = 3;
  localparam int STATE_PICK = 4;
  localparam int STATE_SENT = 5;
  localparam int STATE_TAIL = 6;

  int          stray_state = STATE_IDLE;
  int          freeze_pause = 0;
  int          tail_edges = 0;
  longint      copy_cycle = 0;
  longint      source_handshake = -1;
  logic [127:0] source_data = '0;
  bit          r_stray = 0;
  bit          r_source = 0;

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

  function automatic logic [127:0] random_beat();
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      seed = next_random(seed);
      value[32*word +: 32] = seed;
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
    for (int id = 0; id < IDS; id++) begin
      issued_since_reset[id] = 0;
      returned_cycle[id] = -1;
    end
    r_stray = 0;
    r_source = 0;
    stray_state = STATE_IDLE;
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

  // A read ID comes back on the AR channel no sooner than two edges after
  // the block frees it, one to allocate it and one to load the address.
  function automatic void note_presented();
    longint edges;
    issued_since_reset[arid] = 1;
    if (returned_cycle[arid] < 0) return;
    edges = core_cycle - returned_cycle[arid];
    if (edges < longint'(fewest_reuse_edges)) fewest_reuse_edges = int'(edges);
    if (edges < longint'(HELD_EDGES + 2)) begin
      fail($sformatf("read ID %0d presented %0d cycles after its R handshake, before the block frees it",
                     arid, edges));
    end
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

  // The gather takes the lowest free ID, so while N IDs are held no ID above
  // N + 5 can be allocated before a stray beat sent now is past the read data
  // register. A copy reuses a freed ID, so for copies the address channel is
  // held instead, with a read waiting on it, which stops every allocation.
  function automatic int stray_candidate();
    for (int id = IDS - 1; id >= 0; id--) begin
      if (busy[id] || issued_since_reset[id] || (arvalid === 1'b1 && arid === 6'(id))) continue;
      if (stray_kind == STRAY_STALE && !held_at_reset[id]) continue;
      return id;
    end
    return -1;
  endfunction

  function automatic bit group_open_after(int id);
    return landed[(entry_row[id] * GROUPS + entry_group[id]) % 8] + 1 < STEPS;
  endfunction

  function automatic void take_stray();
    string what;
    if (busy[rid]) fail($sformatf("frame store sent a stray beat under outstanding ID %0d", rid));
    stray_cycle = core_cycle;
    strays_sent++;
    case (stray_kind)
      STRAY_UNISSUED: what = "not issued since the reset";
      STRAY_STALE:    what = "outstanding at the last reset, not issued since";
      default: begin
        what = $sformatf("copy %0d cycles after its beat", core_cycle - source_handshake);
        if (core_cycle - source_handshake != longint'(stray_delay)) begin
          fail($sformatf("copy of ID %0d sent %0d cycles after its beat, expected %0d", rid,
                         core_cycle - source_handshake, stray_delay));
        end
      end
    endcase
    $display("frame store: stray beat ID %0d (%s), RRESP %0d, at cycle %0d", rid, what, rresp, core_cycle);
    stray_state = STATE_TAIL;
    tail_edges = 0;
  endfunction

  // a release in the very step of an edge may count that edge or not
  always @(posedge rst_n) released_at = $realtime;

  always @(posedge clk or negedge rst_n) begin
    if (clk && $realtime == released_at) release_on_edge = 1;
    if (!rst_n) begin
      if (!in_reset) begin
        outstanding_at_reset = outstanding();
        for (int id = 0; id < IDS; id++) held_at_reset[id] = busy[id];
        in_reset = 1;
      end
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
      bit presented;
      in_reset = 0;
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
      // for HELD_EDGES edges after its R handshake, so the IDs held are the one
      // on the AR channel, those outstanding here and those returned at the
      // last HELD_EDGES edges. With all 64 held, no read can be presented.
      held = outstanding() + $countones(recent_returns & 3'((1 << HELD_EDGES) - 1))
             + ((arvalid === 1'b1) ? 1 : 0);
      if (held > most_ids_held) most_ids_held = held;
      recent_returns = recent_returns << 1;

      // read data handshake
      free = !rvalid;
      if (rvalid && rready === 1'b1) begin
        if (r_stray) begin
          take_stray();
        end else begin
          if (r_source) source_handshake = core_cycle;
          returned_cycle[rid] = core_cycle;
          land_beat();
          recent_returns[0] = 1'b1;
        end
        free = 1;
      end

      // address handshake
      if (active && ar_waiting && (arvalid !== 1'b1 || araddr !== ar_waiting_addr || arid !== ar_waiting_id)) begin
        fail($sformatf("read address changed before ARREADY (valid %b, 0x%08x ID %0d, was 0x%08x ID %0d)",
                       arvalid, araddr, arid, ar_waiting_addr, ar_waiting_id));
      end
      presented = ar_waiting;
      ar_waiting = 0;
      if (active && arvalid === 1'b1) begin
        if (!presented) note_presented();
        if (arready) begin
          take_address();
        end else begin
          ar_waiting = 1;
          ar_waiting_addr = araddr;
          ar_waiting_id = arid;
        end
      end
      if (outstanding() > max_outstanding) max_outstanding = outstanding();

      // stray beat sequence
      if (stray_kind == STRAY_NONE) begin
        stray_state = STATE_IDLE;
      end else if (stray_state == STATE_IDLE) begin
        stray_state = (stray_kind == STRAY_COPY) ? STATE_FREEZE : STATE_PICK;
      end else if (stray_state == STATE_FREEZE) begin
        if (freeze_pause > 0) freeze_pause--;
        else if (arvalid === 1'b1 && arready === 1'b0) stray_state = STATE_SOURCE;
      end else if (stray_state == STATE_SOURCE && outstanding() == 0) begin
        stray_state = STATE_FREEZE;
        freeze_pause = 16;
      end else if (stray_state == STATE_TAIL) begin
        tail_edges++;
        if (tail_edges >= 4) begin
          stray_kind = STRAY_NONE;
          stray_state = STATE_IDLE;
        end
      end

      // next response
      update_hold();
      id = -1;
      if (free && stray_state == STATE_PICK) begin
        id = stray_candidate();
        if (id < 0) begin
          fail("no read ID left for the stray beat asked for");
          stray_kind = STRAY_NONE;
          stray_state = STATE_IDLE;
        end else if (held + 5 >= id) begin
          id = -1;
        end else begin
          stray_id = 6'(id);
          stray_step = entry_step[id];
          stray_row = entry_row[id];
          r_stray = 1;
          r_source = 0;
          stray_state = STATE_SENT;
          rvalid <= 1'b1;
          rid <= 6'(id);
          rresp <= stray_resp;
          rlast <= 1'b1;
          rdata <= random_beat();
        end
      end
      if (free && id < 0 && stray_state == STATE_GAP) begin
        if (core_cycle >= copy_cycle) begin
          r_stray = 1;
          r_source = 0;
          stray_state = STATE_SENT;
          rvalid <= 1'b1;
          rid <= stray_id;
          rresp <= stray_resp;
          rlast <= 1'b1;
          rdata <= stray_new_data ? ~source_data : source_data;
        end else begin
          rvalid <= 1'b0;
        end
      end else if (free && id < 0) begin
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
          r_stray = 0;
          r_source = 0;
          if (stray_state == STATE_SOURCE && response == 2'b00 && group_open_after(id)) begin
            r_source = 1;
            source_data = beat_data(entry_row[id], entry_group[id], entry_step[id]);
            copy_cycle = core_cycle + longint'(stray_delay);
            stray_id = 6'(id);
            stray_step = entry_step[id];
            stray_row = entry_row[id];
            stray_state = STATE_GAP;
          end
          rvalid <= 1'b1;
          rid <= 6'(id);
          rresp <= response;
          rlast <= 1'b1;
          rdata <= beat_data(entry_row[id], entry_group[id], entry_step[id]);
        end else begin
          rvalid <= 1'b0;
        end
      end

      arready <= (draw(100) < arready_percent) && (issue_limit < 0 || issued < issue_limit)
                 && !(stray_kind == STRAY_COPY && stray_state != STATE_IDLE
                      && !(stray_state == STATE_FREEZE && freeze_pause > 0));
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
