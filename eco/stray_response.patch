diff --git a/designs/ifp_top.json b/designs/ifp_top.json
index 4f42204..00b3ea8 100644
--- a/designs/ifp_top.json
+++ b/designs/ifp_top.json
@@ -69,6 +69,7 @@
   "bench": {
     "top": "ifp_top_tb",
     "files": [
+      "tb/ifp_tb_revision.sv",
       "tb/ifp_tb_pkg.sv",
       "tb/ifp_frame_store.sv",
       "tb/ifp_stream_checker.sv",
@@ -91,7 +92,8 @@
       "+test=handover +seed=6",
       "+test=latency +seed=7",
       "+test=test_mode +seed=8",
-      "+test=busy +seed=9"
+      "+test=busy +seed=9",
+      "+test=stray +seed=10"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/top/ifp_gather.sv b/rtl/top/ifp_gather.sv
index 1cfb2dd..8cef60d 100644
--- a/rtl/top/ifp_gather.sv
+++ b/rtl/top/ifp_gather.sv
@@ -30,6 +30,7 @@ module ifp_gather (
   output logic [5:0]        error_id,
   output logic [7:0]        error_step,
   output logic [15:0]       error_row,
+  output logic              stray_response,
   output logic [3:0][6:0]   head_group,
   output logic [3:0][5:0]   head_row,
   input  logic [3:0]        pop,
@@ -100,6 +101,9 @@ module ifp_gather (
   logic [127:0] response_data;
   logic [1:0]  response_part;
   logic [7:0]  response_step;
+  logic        lookup_busy;
+  logic        in_flight;
+  logic        response_accept;
   logic        steer_clk;
   logic        land_valid;
   logic [5:0]  land_id;
@@ -329,6 +333,7 @@ module ifp_gather (
     .lookup_id     (response_id),
     .lookup_part   (response_part),
     .lookup_step   (response_step),
+    .lookup_busy   (lookup_busy),
     .release_valid (free_valid),
     .release_id    (free_id)
   );
@@ -350,6 +355,14 @@ module ifp_gather (
     response_data <= m_axi_rdata;
   end
 
+  // An ID stays busy until its beat's bank write frees it, but it is
+  // outstanding only until the beat is taken here. A beat whose ID is not
+  // outstanding, a copy of one still on its way to the bank included, is
+  // dropped and only flagged.
+  assign in_flight = (land_valid && land_id == response_id) || (free_valid && free_id == response_id);
+  assign response_accept = response_valid && lookup_busy && !in_flight;
+  assign stray_response = response_valid && !response_accept;
+
   ifp_clock_gate u_steer_gate (
     .clk         (clk),
     .enable      (response_valid),
@@ -370,9 +383,9 @@ module ifp_gather (
       error_valid <= 1'b0;
     end else begin
       for (int p = 0; p < 4; p++) begin
-        beat_valid[p] <= response_valid && response_part == 2'(p);
+        beat_valid[p] <= response_accept && response_part == 2'(p);
       end
-      land_valid <= response_valid;
+      land_valid <= response_accept;
       free_valid <= land_valid;
       error_valid <= response_valid && response_resp != 2'd0;
     end
diff --git a/rtl/top/ifp_id_table.sv b/rtl/top/ifp_id_table.sv
index e9b515c..7642b6c 100644
--- a/rtl/top/ifp_id_table.sv
+++ b/rtl/top/ifp_id_table.sv
@@ -10,6 +10,7 @@ module ifp_id_table (
   input  logic [5:0] lookup_id,
   output logic [1:0] lookup_part,
   output logic [7:0] lookup_step,
+  output logic       lookup_busy,
   input  logic       release_valid,
   input  logic [5:0] release_id
 );
@@ -87,5 +88,6 @@ module ifp_id_table (
   end
 
   assign {lookup_part, lookup_step} = entry[lookup_id];
+  assign lookup_busy = id_busy[lookup_id];
 
 endmodule
diff --git a/rtl/top/ifp_regport.sv b/rtl/top/ifp_regport.sv
index 80210ae..9ae6d35 100644
--- a/rtl/top/ifp_regport.sv
+++ b/rtl/top/ifp_regport.sv
@@ -17,6 +17,7 @@ module ifp_regport (
   input  logic [5:0]  error_id,
   input  logic [7:0]  error_step,
   input  logic [15:0] error_row,
+  input  logic        stray_response,
   output logic        start,
   output logic [31:0] frame_base,
   output logic [15:0] row_count,
@@ -125,6 +126,7 @@ module ifp_regport (
     .error_id       (error_id),
     .error_step     (error_step),
     .error_row      (error_row),
+    .stray_response (stray_response),
     .start          (start),
     .frame_base     (frame_base),
     .row_count      (row_count),
diff --git a/rtl/top/ifp_regport_core.sv b/rtl/top/ifp_regport_core.sv
index 5989dca..ee08412 100644
--- a/rtl/top/ifp_regport_core.sv
+++ b/rtl/top/ifp_regport_core.sv
@@ -14,6 +14,7 @@ module ifp_regport_core (
   input  logic [5:0]  error_id,
   input  logic [7:0]  error_step,
   input  logic [15:0] error_row,
+  input  logic        stray_response,
   output logic        start,
   output logic [31:0] frame_base,
   output logic [15:0] row_count,
@@ -64,6 +65,7 @@ module ifp_regport_core (
   logic        axi_error;
   logic        write_ignored;
   logic        start_refused;
+  logic        stray_seen;
   logic [15:0] error_count;
   logic [5:0]  first_id;
   logic [7:0]  first_step;
@@ -173,6 +175,7 @@ module ifp_regport_core (
     if (!rst_n) begin
       write_ignored <= 1'b0;
       start_refused <= 1'b0;
+      stray_seen <= 1'b0;
     end else begin
       if (config_write && !idle) begin
         write_ignored <= 1'b1;
@@ -184,6 +187,11 @@ module ifp_regport_core (
       end else if (write_access && select_status && hold_data[10]) begin
         start_refused <= 1'b0;
       end
+      if (stray_response) begin
+        stray_seen <= 1'b1;
+      end else if (write_access && select_status && hold_data[11]) begin
+        stray_seen <= 1'b0;
+      end
     end
   end
 
@@ -219,13 +227,13 @@ module ifp_regport_core (
 
   // revision byte, chosen in metal
   ifp_revision #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .revision (revision)
   );
 
   // read data
-  assign status = {21'd0, start_refused, write_ignored, axi_error, 4'd0,
+  assign status = {20'd0, stray_seen, start_refused, write_ignored, axi_error, 4'd0,
                    window_loaded, reg_table_loaded, busy_any, running};
 
   always_ff @(posedge clk) begin
diff --git a/rtl/top/ifp_top.sv b/rtl/top/ifp_top.sv
index 3b609a3..8630f66 100644
--- a/rtl/top/ifp_top.sv
+++ b/rtl/top/ifp_top.sv
@@ -56,6 +56,7 @@ module ifp_top (
   logic [5:0]  error_id;
   logic [7:0]  error_step;
   logic [15:0] error_row;
+  logic        stray_response;
 
   logic [3:0]        fill_ready;
   logic [3:0]        beat_valid;
@@ -128,6 +129,7 @@ module ifp_top (
     .error_id      (error_id),
     .error_step    (error_step),
     .error_row     (error_row),
+    .stray_response (stray_response),
     .start         (start),
     .frame_base    (frame_base),
     .row_count     (row_count),
@@ -172,6 +174,7 @@ module ifp_top (
     .error_id      (error_id),
     .error_step    (error_step),
     .error_row     (error_row),
+    .stray_response (stray_response),
     .head_group    (head_group),
     .head_row      (head_row),
     .pop           (pop),
@@ -277,12 +280,15 @@ module ifp_top (
 
   // Return path check, top part, on the falling edge like the other checks.
   // The R handshake is cycle 1, and its beat must be at one partition's beat
-  // port in cycle 3. The partition checks its own part, so that the bank write
-  // is in cycle 4 (the limit is 5).
+  // port in cycle 3, unless it was flagged stray in cycle 2 and reaches none.
+  // The partition checks its own part, so that the bank write is in cycle 4
+  // (the limit is 5).
   always_ff @(negedge core_clk) begin
     if (core_rst_n_sync) begin
       return_path_top: assert (!$past(m_axi_rvalid && m_axi_rready, 2)
-                               || ($onehot(beat_valid) && beat_data == $past(m_axi_rdata, 2)));
+                               || ($past(stray_response) && beat_valid == 4'd0)
+                               || (!$past(stray_response) && $onehot(beat_valid)
+                                   && beat_data == $past(m_axi_rdata, 2)));
     end
   end
 
diff --git a/tb/README.rst b/tb/README.rst
index 52ea783..88743a0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,7 +4,7 @@ Top-level testbench
 The testbench ``ifp_top_tb`` drives ``ifp_top`` at its ports only and is
 written from the specification and the interface specification. A frame store
 model answers the AXI4 reads out of order, with random latency, and can inject
-error responses. A stream checker compares every packet with the expected
+error responses and stray beats. A stream checker compares every packet with the expected
 spectra in ``tests/cases`` and checks TUSER, TLAST and the stream handshake. A
 register driver performs the four-phase accesses, and a sensor checker follows
 the pass-through bus. The partition is tested where it stands in the top, so
@@ -15,9 +15,11 @@ Runs
 ----
 
 Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of
-3 ms (workload) or 2 ms of simulated time. The times are wall-clock times of
-the runs one after another on one CPU of this machine, built as the bench
-check of the sign-off command builds them, 8.9 s for all runs together.
+4 ms (stray), 3 ms (workload) or 2 ms of simulated time. The times are
+wall-clock times of the runs one after another on one CPU of this machine,
+built as the bench check of the sign-off command builds them, 8.9 s for the
+first nine runs together. The stray run was timed later on a busier machine,
+at 4.4 s in a bench check whose workload run took 3.7 s.
 
 ============  =======  ======  ===============================================================
 run           cycles   time    content
@@ -40,6 +42,9 @@ test_mode     31,588   0.4 s   test mode: the resets with every clock stopped, t
                                response for each read ID (below)
 busy          68,968   0.6 s   one group in each partition alone, with the stream stopped for
                                6,000 cycles at its first packet, and BUSY read throughout
+stray         329,987  4.4 s   stray beats in a scene that runs to its end, a core reset with
+                               the read IDs out, and responses to reads issued before it
+                               (below)
 ============  =======  ======  ===============================================================
 
 Every reset release is checked to the edge. The logic leaves reset on the
@@ -58,6 +63,19 @@ out of BUSY (``BUSY 0 with group 2 of partition 2 inside, 44 cycles into the
 stream stop``), which the handover run passes, since there all four
 partitions are busy together.
 
+Revision
+--------
+
+The ID register ends in the revision byte. The bench expects the byte that
+the define ``IFP_REVISION`` gives, which ``tb/ifp_tb_revision.sv`` sets to
+0x02. The design's bench list names that file ahead of the package, and
+without it the package expects 0x01. Both revisions free a read ID at the
+bank write, so it is held at the next three edges after its R handshake. The
+latency run counts the IDs held with this, and in every run the frame store
+fails an ID that comes back on the AR channel sooner than two edges after it
+is freed, 5 cycles after the R handshake. Every run of both revisions reached
+exactly 5 cycles.
+
 Handover cases
 --------------
 
@@ -158,8 +176,8 @@ handshake, as the frame store latency that the 64 read IDs cover at one read
 per cycle with the bank write at its limit of cycle 5. The latency run holds
 the frame store at exactly that latency for groups 0 to 7 and counts the IDs
 that the block holds in each cycle: the one presented on the AR channel, the
-outstanding ones, and those returned at the last three edges, which the block
-frees in cycle 4. All 64 held would mean that no read can be presented, and the
+outstanding ones, and those returned at the edges before the block frees them
+(see "Revision" above). All 64 held would mean that no read can be presented, and the
 run fails on it. It then holds twice the latency plus one (117 cycles) for
 groups 8 to 11, where the count must reach 64, and checks the spectra of all
 twelve groups.
@@ -173,10 +191,10 @@ latency, groups 8 to 11      117 cycles   64
 ``+latency=75``              75 cycles    64 (fails)
 ===========================  ===========  =========
 
-The gather presents at most four reads in five cycles, so the IDs first run
-out at 75 cycles, where at one read per cycle they would run out above 59. The
-plusarg ``+latency=N`` sets the first latency of the run, and was used for the
-last two rows.
+These rows are from revision 0x01. The gather presents at most four reads in
+five cycles, so the IDs first run out at 75 cycles, where at one read per cycle
+they would run out above 59. The plusarg ``+latency=N`` sets the first latency
+of the run, and was used for the last two rows.
 
 Test mode
 ---------
@@ -199,6 +217,82 @@ with ``ERR_FIRST 0x00002a2a in test mode for ID 42 (own step 42), expected
 never reset, started from all ones as the mutants are, failed with
 ``m_axis_tvalid high at edge 2 after the core reset release``.
 
+Stray responses
+---------------
+
+In revision 0x02 a beat whose ID is not outstanding when it reaches the read
+data register is a stray beat. It writes no bank, frees no ID and changes no
+count, and it sets the sticky bit STRAY_RESPONSE (STATUS bit 11). The stray
+run sends the beats below in a one-row scene with latencies of 0 to 40 cycles,
+where the upper read IDs are never used. The frame store must make sure that
+each beat is stray in the block and not only in its own books, because a
+beat whose ID is allocated again in time is a true beat.
+
+=================================================  ===========================================
+stray beat                                         how it is kept stray
+=================================================  ===========================================
+ID never issued since the reset (ID 63), OKAY      The gather takes the lowest free ID, so an
+                                                   ID above the IDs held plus five cannot be
+                                                   allocated before the beat has passed the
+                                                   read data register.
+copy of a true beat 1, 2, 3 and 12 cycles after    ARREADY is held low with a read waiting on
+it, once with its data and once with every data    the AR channel, so that no ID is allocated
+bit inverted, OKAY                                 from before the true beat until four edges
+                                                   after the copy. The true beat is never the
+                                                   last of its group, so a copy written into
+                                                   the bank would spoil a spectrum.
+copy 30 cycles after the beat, SLVERR              as above
+ID outstanding at a core reset and not issued      as for ID 63, once while idle and once
+since, OKAY                                        after 256 reads of the next scene
+=================================================  ===========================================
+
+The run checks the following:
+
+* STATUS bit 11 reads 0 before the first stray beat, through returns out of
+  order and bursts of back-to-back returns, and 1 after every stray beat.
+* A write of 0 to STATUS, or of 1 to every bit but 11, leaves the bit set. A
+  write of 1 to bit 11 clears it and leaves AXI_ERROR set, and clearing
+  AXI_ERROR leaves STRAY_RESPONSE set.
+* ERR_COUNT counts the SLVERR beat alone, and ERR_FIRST holds its ID with the
+  step of the copied read (row 0). Both read 0 after the stray beats with
+  OKAY.
+* A stray beat 0 to 31 cycles after ``reg_req`` rises for a write that clears
+  the bit must leave the bit set if its R handshake comes after ``reg_ack``
+  rose.
+* The scene runs to its end, RUNNING and BUSY fall, all 1,024 spectra are
+  right, and no read is outstanding.
+* Some read ID comes back on the AR channel exactly 5 cycles after its R
+  handshake, so the stray check holds no ID longer than the bank write does.
+* A core reset in the middle of a packet, with nearly all read IDs out,
+  clears the bit. A response to one of those reads then sets it alone (STATUS
+  0x00000800) while idle, and sets it again in the next scene, whose first
+  eight groups must come out right.
+
+Every register check of this run names the step it follows, so a failure
+shows which stray beat was missed. The frame store does not count stray beats
+in the return path count. The base revision 0x01, run with this bench and
+without ``tb/ifp_tb_revision.sv``, passes the nine other runs and fails this
+one at its first stray beat::
+
+  ERROR 1 at core cycle 25676: STATUS 0x0000000f after a beat under a read ID
+  never issued, expected 0x00000801 under mask 0x00000901
+
+It then fails in the same way after each of the next seven copies, and from
+cycle 28,659 its spectra are wrong (``row 0 pixel 2 (model pair 1 even) bin 0
+is 0xfdd6, expected 0x0000``), because revision 0x01 writes stray beats into
+the banks. The run stops at 40 errors.
+
+A copy of revision 0x01 whose ID table is released at the read data
+register, made in the build folder and not kept, brought IDs back 3 cycles
+after their R handshake from the first group on, in both the stray and
+latency runs, which the bench fails as too early.
+
+The run does not check which of a set and a clear of STRAY_RESPONSE in the
+same cycle wins. The bench cannot place a stray beat in the very cycle of the
+clear, since the register write crosses clock domains, so a design in which
+the clear wins passes. Stray beats with DECERR, stray beats in test mode and
+ERR_FIRST for an ID never issued are not tested.
+
 Mutants
 -------
 
diff --git a/tb/ifp_frame_store.sv b/tb/ifp_frame_store.sv
index 8fc7457..679b3b3 100644
--- a/tb/ifp_frame_store.sv
+++ b/tb/ifp_frame_store.sv
@@ -50,6 +50,12 @@ module ifp_frame_store
   longint inject_from_cycle = -1;
   logic [1:0] inject_from_resp = 2'b10;
 
+  // one stray beat at a time, cleared to STRAY_NONE once it is sent
+  int stray_kind = STRAY_NONE;
+  int stray_delay = 1;
+  logic [1:0] stray_resp = 2'b00;
+  bit stray_new_data = 0;
+
   // results
   bit active = 0;
   bit reset_seen = 0;
@@ -73,6 +79,13 @@ module ifp_frame_store
   int landed_groups [4];
   longint return_checked = 0;
   int most_ids_held = 0;
+  int fewest_reuse_edges = 1000;
+  int outstanding_at_reset = 0;
+  int strays_sent = 0;
+  logic [5:0] stray_id = '0;
+  int stray_step = 0;
+  int stray_row = 0;
+  longint stray_cycle = 0;
 
   // outstanding reads by ID
   bit          busy [IDS];
@@ -84,6 +97,12 @@ module ifp_frame_store
   longint      entry_ready [IDS];
   longint      entry_order [IDS];
 
+  // read IDs since the last core reset, and those outstanding at it
+  bit          issued_since_reset [IDS];
+  bit          held_at_reset [IDS];
+  longint      returned_cycle [IDS];
+  bit          in_reset = 0;
+
   // landed beats of the last eight groups, by global group number modulo 8
   int          landed [8];
   longint      landed_cycle [8];
@@ -108,6 +127,24 @@ module ifp_frame_store
   // handshakes of beats still on their way to the corner-turn banks
   longint      landings [$];
 
+  // stray beat sequence
+  localparam int STATE_IDLE = 0;
+  localparam int STATE_FREEZE = 1;
+  localparam int STATE_SOURCE = 2;
+  localparam int STATE_GAP = 3;
+  localparam int STATE_PICK = 4;
+  localparam int STATE_SENT = 5;
+  localparam int STATE_TAIL = 6;
+
+  int          stray_state = STATE_IDLE;
+  int          freeze_pause = 0;
+  int          tail_edges = 0;
+  longint      copy_cycle = 0;
+  longint      source_handshake = -1;
+  logic [127:0] source_data = '0;
+  bit          r_stray = 0;
+  bit          r_source = 0;
+
   function automatic int unsigned draw(int unsigned range);
     seed = next_random(seed);
     return (range == 0) ? 0 : seed % range;
@@ -123,6 +160,15 @@ module ifp_frame_store
     return value;
   endfunction
 
+  function automatic logic [127:0] random_beat();
+    logic [127:0] value;
+    for (int word = 0; word < 4; word++) begin
+      seed = next_random(seed);
+      value[32*word +: 32] = seed;
+    end
+    return value;
+  endfunction
+
   function automatic int outstanding();
     int count;
     count = 0;
@@ -143,6 +189,13 @@ module ifp_frame_store
     ar_waiting = 0;
     recent_returns = '0;
     landings.delete();
+    for (int id = 0; id < IDS; id++) begin
+      issued_since_reset[id] = 0;
+      returned_cycle[id] = -1;
+    end
+    r_stray = 0;
+    r_source = 0;
+    stray_state = STATE_IDLE;
   endfunction
 
   function automatic void new_scene(logic [31:0] base, int rows);
@@ -211,6 +264,20 @@ module ifp_frame_store
     row = int'((frame - int'(registration[step])) & 16'h1FFF);
   endfunction
 
+  // A read ID comes back on the AR channel no sooner than two edges after
+  // the block frees it, one to allocate it and one to load the address.
+  function automatic void note_presented();
+    longint edges;
+    issued_since_reset[arid] = 1;
+    if (returned_cycle[arid] < 0) return;
+    edges = core_cycle - returned_cycle[arid];
+    if (edges < longint'(fewest_reuse_edges)) fewest_reuse_edges = int'(edges);
+    if (edges < longint'(HELD_EDGES + 2)) begin
+      fail($sformatf("read ID %0d presented %0d cycles after its R handshake, before the block frees it",
+                     arid, edges));
+    end
+  endfunction
+
   function automatic void take_address();
     int step, group, row;
     longint expected_row, expected_group, expected_step;
@@ -369,12 +436,55 @@ module ifp_frame_store
     return -1;
   endfunction
 
+  // The gather takes the lowest free ID, so while N IDs are held no ID above
+  // N + 5 can be allocated before a stray beat sent now is past the read data
+  // register. A copy reuses a freed ID, so for copies the address channel is
+  // held instead, with a read waiting on it, which stops every allocation.
+  function automatic int stray_candidate();
+    for (int id = IDS - 1; id >= 0; id--) begin
+      if (busy[id] || issued_since_reset[id] || (arvalid === 1'b1 && arid === 6'(id))) continue;
+      if (stray_kind == STRAY_STALE && !held_at_reset[id]) continue;
+      return id;
+    end
+    return -1;
+  endfunction
+
+  function automatic bit group_open_after(int id);
+    return landed[(entry_row[id] * GROUPS + entry_group[id]) % 8] + 1 < STEPS;
+  endfunction
+
+  function automatic void take_stray();
+    string what;
+    if (busy[rid]) fail($sformatf("frame store sent a stray beat under outstanding ID %0d", rid));
+    stray_cycle = core_cycle;
+    strays_sent++;
+    case (stray_kind)
+      STRAY_UNISSUED: what = "not issued since the reset";
+      STRAY_STALE:    what = "outstanding at the last reset, not issued since";
+      default: begin
+        what = $sformatf("copy %0d cycles after its beat", core_cycle - source_handshake);
+        if (core_cycle - source_handshake != longint'(stray_delay)) begin
+          fail($sformatf("copy of ID %0d sent %0d cycles after its beat, expected %0d", rid,
+                         core_cycle - source_handshake, stray_delay));
+        end
+      end
+    endcase
+    $display("frame store: stray beat ID %0d (%s), RRESP %0d, at cycle %0d", rid, what, rresp, core_cycle);
+    stray_state = STATE_TAIL;
+    tail_edges = 0;
+  endfunction
+
   // a release in the very step of an edge may count that edge or not
   always @(posedge rst_n) released_at = $realtime;
 
   always @(posedge clk or negedge rst_n) begin
     if (clk && $realtime == released_at) release_on_edge = 1;
     if (!rst_n) begin
+      if (!in_reset) begin
+        outstanding_at_reset = outstanding();
+        for (int id = 0; id < IDS; id++) held_at_reset[id] = busy[id];
+        in_reset = 1;
+      end
       drop_all();
       edges_out_of_reset = 0;
       rvalid <= 1'b0;
@@ -387,6 +497,8 @@ module ifp_frame_store
       int id;
       int held;
       bit free;
+      bit presented;
+      in_reset = 0;
       if (edges_out_of_reset < 1000) edges_out_of_reset++;
 
       // valid and ready around the release: the logic leaves reset on the
@@ -401,18 +513,25 @@ module ifp_frame_store
       end
 
       // An ID is taken as its address is presented and stays with the block
-      // until cycle 4 of its R handshake, so the IDs held are the one on the
-      // AR channel, those outstanding here and those returned at the last
-      // three edges. With all 64 held, no read can be presented.
-      held = outstanding() + $countones(recent_returns) + ((arvalid === 1'b1) ? 1 : 0);
+      // for HELD_EDGES edges after its R handshake, so the IDs held are the one
+      // on the AR channel, those outstanding here and those returned at the
+      // last HELD_EDGES edges. With all 64 held, no read can be presented.
+      held = outstanding() + $countones(recent_returns & 3'((1 << HELD_EDGES) - 1))
+             + ((arvalid === 1'b1) ? 1 : 0);
       if (held > most_ids_held) most_ids_held = held;
       recent_returns = recent_returns << 1;
 
       // read data handshake
       free = !rvalid;
       if (rvalid && rready === 1'b1) begin
-        land_beat();
-        recent_returns[0] = 1'b1;
+        if (r_stray) begin
+          take_stray();
+        end else begin
+          if (r_source) source_handshake = core_cycle;
+          returned_cycle[rid] = core_cycle;
+          land_beat();
+          recent_returns[0] = 1'b1;
+        end
         free = 1;
       end
 
@@ -421,8 +540,10 @@ module ifp_frame_store
         fail($sformatf("read address changed before ARREADY (valid %b, 0x%08x ID %0d, was 0x%08x ID %0d)",
                        arvalid, araddr, arid, ar_waiting_addr, ar_waiting_id));
       end
+      presented = ar_waiting;
       ar_waiting = 0;
       if (active && arvalid === 1'b1) begin
+        if (!presented) note_presented();
         if (arready) begin
           take_address();
         end else begin
@@ -433,9 +554,64 @@ module ifp_frame_store
       end
       if (outstanding() > max_outstanding) max_outstanding = outstanding();
 
+      // stray beat sequence
+      if (stray_kind == STRAY_NONE) begin
+        stray_state = STATE_IDLE;
+      end else if (stray_state == STATE_IDLE) begin
+        stray_state = (stray_kind == STRAY_COPY) ? STATE_FREEZE : STATE_PICK;
+      end else if (stray_state == STATE_FREEZE) begin
+        if (freeze_pause > 0) freeze_pause--;
+        else if (arvalid === 1'b1 && arready === 1'b0) stray_state = STATE_SOURCE;
+      end else if (stray_state == STATE_SOURCE && outstanding() == 0) begin
+        stray_state = STATE_FREEZE;
+        freeze_pause = 16;
+      end else if (stray_state == STATE_TAIL) begin
+        tail_edges++;
+        if (tail_edges >= 4) begin
+          stray_kind = STRAY_NONE;
+          stray_state = STATE_IDLE;
+        end
+      end
+
       // next response
       update_hold();
-      if (free) begin
+      id = -1;
+      if (free && stray_state == STATE_PICK) begin
+        id = stray_candidate();
+        if (id < 0) begin
+          fail("no read ID left for the stray beat asked for");
+          stray_kind = STRAY_NONE;
+          stray_state = STATE_IDLE;
+        end else if (held + 5 >= id) begin
+          id = -1;
+        end else begin
+          stray_id = 6'(id);
+          stray_step = entry_step[id];
+          stray_row = entry_row[id];
+          r_stray = 1;
+          r_source = 0;
+          stray_state = STATE_SENT;
+          rvalid <= 1'b1;
+          rid <= 6'(id);
+          rresp <= stray_resp;
+          rlast <= 1'b1;
+          rdata <= random_beat();
+        end
+      end
+      if (free && id < 0 && stray_state == STATE_GAP) begin
+        if (core_cycle >= copy_cycle) begin
+          r_stray = 1;
+          r_source = 0;
+          stray_state = STATE_SENT;
+          rvalid <= 1'b1;
+          rid <= stray_id;
+          rresp <= stray_resp;
+          rlast <= 1'b1;
+          rdata <= stray_new_data ? ~source_data : source_data;
+        end else begin
+          rvalid <= 1'b0;
+        end
+      end else if (free && id < 0) begin
         id = pick();
         if (id >= 0) begin
           logic [1:0] response;
@@ -461,6 +637,17 @@ module ifp_frame_store
           return_number++;
           if (release_budget > 0) release_budget--;
           sent[id] = 1;
+          r_stray = 0;
+          r_source = 0;
+          if (stray_state == STATE_SOURCE && response == 2'b00 && group_open_after(id)) begin
+            r_source = 1;
+            source_data = beat_data(entry_row[id], entry_group[id], entry_step[id]);
+            copy_cycle = core_cycle + longint'(stray_delay);
+            stray_id = 6'(id);
+            stray_step = entry_step[id];
+            stray_row = entry_row[id];
+            stray_state = STATE_GAP;
+          end
           rvalid <= 1'b1;
           rid <= 6'(id);
           rresp <= response;
@@ -471,7 +658,9 @@ module ifp_frame_store
         end
       end
 
-      arready <= (draw(100) < arready_percent) && (issue_limit < 0 || issued < issue_limit);
+      arready <= (draw(100) < arready_percent) && (issue_limit < 0 || issued < issue_limit)
+                 && !(stray_kind == STRAY_COPY && stray_state != STATE_IDLE
+                      && !(stray_state == STATE_FREEZE && freeze_pause > 0));
     end
   end
 
diff --git a/tb/ifp_tb_pkg.sv b/tb/ifp_tb_pkg.sv
index d2eb829..7c6b9f6 100644
--- a/tb/ifp_tb_pkg.sv
+++ b/tb/ifp_tb_pkg.sv
@@ -26,7 +26,17 @@ package ifp_tb_pkg;
   localparam logic [15:0] ADDR_REG_TABLE = 16'h0400;
   localparam logic [15:0] ADDR_WINDOW = 16'h0800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4946_5001;
+  // revision byte of the design under test, which a bench file listed ahead
+  // of this package may define
+`ifndef IFP_REVISION
+`define IFP_REVISION 8'h01
+`endif
+  localparam logic [7:0] REVISION = `IFP_REVISION;
+  localparam logic [31:0] ID_VALUE = {24'h49_4650, REVISION};
+
+  // edges after its R handshake that a read ID stays with the block, which
+  // frees it at the bank write in every revision
+  localparam int HELD_EDGES = 3;
 
   localparam int STATUS_RUNNING = 0;
   localparam int STATUS_BUSY = 1;
@@ -35,6 +45,7 @@ package ifp_tb_pkg;
   localparam int STATUS_AXI_ERROR = 8;
   localparam int STATUS_WRITE_IGNORED = 9;
   localparam int STATUS_START_REFUSED = 10;
+  localparam int STATUS_STRAY_RESPONSE = 11;
 
   // expected spectra sets, one per scene configuration
   localparam int SET_Z128_S4 = 0;
@@ -46,6 +57,12 @@ package ifp_tb_pkg;
   localparam int MODE_HOLD_OLDEST = 1;
   localparam int MODE_BURST = 2;
 
+  // stray beats of the frame store
+  localparam int STRAY_NONE = 0;
+  localparam int STRAY_UNISSUED = 1;
+  localparam int STRAY_STALE = 2;
+  localparam int STRAY_COPY = 3;
+
   // stream ready patterns
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
diff --git a/tb/ifp_tb_revision.sv b/tb/ifp_tb_revision.sv
new file mode 100644
index 0000000..27b83c9
--- /dev/null
+++ b/tb/ifp_tb_revision.sv
@@ -0,0 +1,2 @@
+// revision byte of the design under test
+`define IFP_REVISION 8'h02
diff --git a/tb/ifp_top_tb.sv b/tb/ifp_top_tb.sv
index 3ed9f93..3a9192e 100644
--- a/tb/ifp_top_tb.sv
+++ b/tb/ifp_top_tb.sv
@@ -988,6 +988,200 @@ module ifp_top_tb;
     if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ", u_stream.bad_packets));
   endtask
 
+  // one stray beat, then the few cycles it takes to reach STATUS
+  task automatic send_stray(input int kind, input int delay, input logic [1:0] response, input bit new_data);
+    longint deadline;
+    u_store.stray_delay = delay;
+    u_store.stray_resp = response;
+    u_store.stray_new_data = new_data;
+    u_store.stray_kind = kind;
+    deadline = core_cycle + 20000;
+    while (u_store.stray_kind != STRAY_NONE && core_cycle < deadline) @(posedge core_clk);
+    if (u_store.stray_kind != STRAY_NONE) begin
+      fail($sformatf("stray beat of kind %0d not sent within 20000 cycles", kind));
+      u_store.stray_kind = STRAY_NONE;
+    end
+    repeat (8) @(posedge core_clk);
+  endtask
+
+  task automatic expect_stray(input bit expected, input string when);
+    expect_status(32'(expected) << STATUS_STRAY_RESPONSE, 32'd1 << STATUS_STRAY_RESPONSE, when);
+  endtask
+
+  // A stray beat at a given offset from reg_req rising for a write that
+  // clears STRAY_RESPONSE. One whose R handshake follows the rise of reg_ack
+  // met the clear after it took effect, so the bit must be set.
+  task automatic stray_meets_clear(input int offset, inout int kept);
+    logic [31:0] status;
+    longint ack_cycle;
+    bit completed;
+
+    ack_cycle = -1;
+    fork
+      u_reg.access(1'b1, ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE, status, completed);
+      begin
+        @(posedge reg_req);
+        repeat (offset) @(posedge core_clk);
+        u_store.stray_resp = 2'b00;
+        u_store.stray_kind = STRAY_UNISSUED;
+      end
+      begin
+        @(posedge reg_ack);
+        ack_cycle = core_cycle;
+      end
+    join
+    while (u_store.stray_kind != STRAY_NONE) @(posedge core_clk);
+    repeat (8) @(posedge core_clk);
+    read_register(ADDR_STATUS, status);
+    if (status[STATUS_STRAY_RESPONSE]) kept++;
+    if (!status[STATUS_STRAY_RESPONSE] && u_store.stray_cycle > ack_cycle) begin
+      fail($sformatf("STRAY_RESPONSE clear after a stray beat at cycle %0d, later than reg_ack at %0d", u_store.stray_cycle,
+                     ack_cycle));
+    end
+    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
+  endtask
+
+  // Stray beats in a scene: a read ID never issued, copies of a true beat at
+  // one, two, three and twelve cycles, with its data and with other data, and
+  // an error response. Then a core reset with most IDs out, and responses to
+  // reads issued before it, while idle and in the next scene.
+  task automatic run_stray();
+    logic [31:0] first;
+    int delays [4] = '{1, 2, 3, 12};
+    int kept;
+    string data_note;
+
+    power_up();
+    load_tables(SET_Z128_S4);
+    configure(32'h1800_0000, 1, 128, 4);
+    u_store.latency_min = 0;
+    u_store.latency_max = 40;
+    u_store.arready_percent = 90;
+    u_store.burst_size = 16;
+    start_scene(SET_Z128_S4, 32'h1800_0000, 1);
+
+    // true beats alone, out of order and back to back, set no stray bit; the
+    // latency and bursts keep the upper read IDs unused
+    while (u_store.issued < 2 * STEPS) expect_stray(0, "before the first stray beat");
+    u_store.mode = MODE_BURST;
+    while (u_store.issued < 4 * STEPS) expect_stray(0, "before the first stray beat, with bursts of returns");
+    u_store.mode = MODE_RANDOM;
+
+    // short latencies bring a freed ID back as the lowest free one, so the
+    // earliest reuse shows where the block frees it
+    $display("read IDs presented again %0d cycles after their R handshake at the earliest", u_store.fewest_reuse_edges);
+    if (u_store.fewest_reuse_edges != HELD_EDGES + 2) begin
+      fail($sformatf("no read ID presented again sooner than %0d cycles after its R handshake, expected %0d",
+                     u_store.fewest_reuse_edges, HELD_EDGES + 2));
+    end
+
+    // a read ID never issued, and writes that must not clear the bit
+    send_stray(STRAY_UNISSUED, 0, 2'b00, 1);
+    expect_status(32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_RUNNING,
+                  32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR | 32'd1 << STATUS_RUNNING,
+                  "after a beat under a read ID never issued");
+    write_register(ADDR_STATUS, 32'd0);
+    expect_stray(1, "after writing 0 to STATUS");
+    write_register(ADDR_STATUS, ~(32'd1 << STATUS_STRAY_RESPONSE));
+    expect_stray(1, "after writing 1 to every STATUS bit but 11");
+    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
+    expect_stray(0, "after writing 1 to bit 11");
+
+    // copies of a true beat, as sent and with every data bit inverted
+    for (int altered = 0; altered < 2; altered++) begin
+      data_note = "";
+      if (altered == 1) data_note = " with other data";
+      foreach (delays[index]) begin
+        send_stray(STRAY_COPY, delays[index], 2'b00, altered[0]);
+        expect_status(32'd1 << STATUS_STRAY_RESPONSE, 32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
+                      $sformatf("after a copy %0d cycles after its beat%s", delays[index], data_note));
+        write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
+        expect_stray(0, "after clearing STRAY_RESPONSE");
+      end
+    end
+    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after stray beats with OKAY");
+    expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST after stray beats with OKAY");
+
+    // a stray error response is counted and recorded like any other, and each
+    // sticky bit clears alone
+    send_stray(STRAY_COPY, 30, 2'b10, 1);
+    first = {16'(u_store.stray_row), 8'(u_store.stray_step), 2'b00, u_store.stray_id};
+    expect_status(32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
+                  32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR, "after a stray beat with SLVERR");
+    expect_register(ADDR_ERR_COUNT, 32'd1, "ERR_COUNT after a stray beat with SLVERR");
+    expect_register(ADDR_ERR_FIRST, first, "ERR_FIRST after a stray beat with SLVERR");
+    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
+    expect_status(32'd1 << STATUS_AXI_ERROR, 32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
+                  "after clearing STRAY_RESPONSE alone");
+    send_stray(STRAY_UNISSUED, 0, 2'b00, 1);
+    expect_status(32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
+                  32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR, "after a stray beat with OKAY");
+    expect_register(ADDR_ERR_COUNT, 32'd1, "ERR_COUNT after a stray beat with OKAY");
+    expect_register(ADDR_ERR_FIRST, first, "ERR_FIRST after a stray beat with OKAY");
+    write_register(ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR);
+    expect_status(32'd1 << STATUS_STRAY_RESPONSE, 32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
+                  "after clearing AXI_ERROR alone");
+    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after clearing AXI_ERROR");
+    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
+
+    // stray beats over the cycles of a write that clears the bit
+    kept = 0;
+    for (int offset = 0; offset < 32; offset++) stray_meets_clear(offset, kept);
+    $display("stray beats 0 to 31 cycles into a clear of STRAY_RESPONSE: the bit was kept for %0d", kept);
+    $display("frame store: %0d stray beats", u_store.strays_sent);
+
+    // the scene ends, with every spectrum right
+    u_store.mode = MODE_BURST;
+    wait_groups(0, GROUPS, 400000);
+    wait_idle(20000);
+    if (u_stream.packets != PIXELS || u_stream.bad_packets != 0 || u_store.outstanding() != 0) begin
+      fail($sformatf("scene with stray beats ended with %0d packets, %0d of them wrong, %0d reads outstanding",
+                     u_stream.packets, u_stream.bad_packets, u_store.outstanding()));
+    end
+    expect_status(32'd1 << STATUS_REG_TABLE_LOADED | 32'd1 << STATUS_WINDOW_LOADED, 32'hFFFF_FFFF,
+                  "after the scene with stray beats");
+    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after the scene with stray beats");
+
+    // a core reset in the middle of a packet with most read IDs outstanding
+    send_stray(STRAY_UNISSUED, 0, 2'b00, 1);
+    u_store.mode = MODE_RANDOM;
+    u_store.latency_min = 100;
+    u_store.latency_max = 160;
+    configure(32'h1C00_0000, 1, 128, 4);
+    start_scene(SET_Z128_S4, 32'h1C00_0000, 1);
+    expect_stray(1, "after START");
+    while (u_stream.beat != 16) @(posedge core_clk);
+    #1.9;
+    pulse_core_reset(160.0);
+    $display("core reset with %0d reads outstanding", u_store.outstanding_at_reset);
+    if (u_stream.aborted != 1) fail($sformatf("%0d packets cut by the core reset, expected 1", u_stream.aborted));
+    expect_reset_values("after a core reset with stray beats");
+
+    // a response to a read issued before the reset, while idle
+    send_stray(STRAY_STALE, 0, 2'b00, 1);
+    expect_status(32'd1 << STATUS_STRAY_RESPONSE, 32'hFFFF_FFFF, "after a response to a read issued before the core reset");
+    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after a response to a read issued before the core reset");
+    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
+
+    // and another in the next scene, before its ID is issued again
+    load_tables(SET_Z100_S2);
+    configure(32'h2000_0000, 1, 100, 2);
+    u_store.latency_min = 0;
+    u_store.latency_max = 40;
+    start_scene(SET_Z100_S2, 32'h2000_0000, 1);
+    expect_stray(0, "at the start of the scene after the core reset");
+    while (u_store.issued < STEPS) @(posedge core_clk);
+    send_stray(STRAY_STALE, 0, 2'b00, 1);
+    expect_stray(1, "after a response to a read issued before the core reset, in the next scene");
+    wait_groups(0, 8, 60000);
+    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ in the scene after the core reset",
+                                                  u_stream.bad_packets));
+    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT in the scene after the core reset");
+    $display("frame store: %0d stray beats", u_store.strays_sent);
+    pulse_core_reset(160.0);
+    expect_reset_values("after the stray run");
+  endtask
+
   // run selection, watchdog and verdict
   string test_name;
   int unsigned seed;
@@ -1003,7 +1197,7 @@ module ifp_top_tb;
 
   initial begin
     longint limit_ns;
-    limit_ns = (test_name == "workload") ? 3000000 : 2000000;
+    limit_ns = (test_name == "stray") ? 4000000 : (test_name == "workload") ? 3000000 : 2000000;
     #(limit_ns);
     $display("watchdog: test %s still running after %0d ns", test_name, limit_ns);
     $display("BENCH FAIL");
@@ -1030,12 +1224,14 @@ module ifp_top_tb;
       "latency":   run_latency();
       "test_mode": run_test_mode();
       "busy":      run_busy();
+      "stray":     run_stray();
       default:     fail({"unknown test ", test_name});
     endcase
     $display("%0d packets checked in the last scene, %0d register accesses (acknowledge within %0d reg_clk cycles), %0d sensor words checked",
              u_stream.packets, u_reg.accesses, u_reg.longest_access + 1, u_sensor.checked);
     $display("core cycles %0d, closest group start %0d cycles after the last beat of the previous group",
              core_cycle, u_store.closest_start);
+    $display("read IDs presented again %0d cycles after their R handshake at the earliest", u_store.fewest_reuse_edges);
     $display("return path: %0d beats reached their bank write in cycle 4 with no core reset between, each checked by the RTL's return-path assertions where the design is RTL",
              u_store.return_checked);
     if (error_count == 0) begin
