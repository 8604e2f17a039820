package ifp_bound_rules_pkg;

  longint macro_checks = 0;
  longint reset_checks = 0;
  longint release_checks = 0;
  longint burst_checks = 0;
  longint burst_two_open = 0;
  longint pair_checks = 0;
  longint pair_changes = 0;
  longint head_checks = 0;
  longint head_changes = 0;
  int misses = 0;

endpackage

// no read in a write cycle at a macro port, sampled at its clock edge
module ifp_macro_port_rule (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  always @(posedge clk) begin
    if ($sampled(enable) === 1'b1 && $sampled(write) === 1'b1) begin
      ifp_bound_rules_pkg::macro_checks++;
      no_read_in_write: assert ($sampled(read) === 1'b0) else begin
        ifp_bound_rules_pkg::misses++;
        $error("%m: read enable %b in a write cycle at %0t", $sampled(read), $realtime);
      end
    end
  end

endmodule

// A register with a reset must be 0 at every clock edge in reset and at the
// release, taken as sampled before the edge, because the bench may assert a
// reset in the very step of an edge. From a random start the reset can be
// low from time 0 with no falling edge, and the flops then clear only at the
// first clock edge, so a reset counts from its falling edge or from that
// first edge. The release check covers test mode, where the clocks stand
// still in reset.
module ifp_reset_rule #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] value
);

  bit asserted = 0;

  always @(negedge rst_n) begin
    asserted = 1;
  end

  always @(posedge clk) begin
    if ($sampled(rst_n) === 1'b0) begin
      if (asserted) begin
        ifp_bound_rules_pkg::reset_checks++;
        held_in_reset: assert ($sampled(value) === '0) else begin
          ifp_bound_rules_pkg::misses++;
          $error("%m: 0x%0h at a clock edge in reset at %0t, expected 0", $sampled(value), $realtime);
        end
      end
      asserted = 1;
    end
  end

  always @(posedge rst_n) begin
    if (asserted) begin
      ifp_bound_rules_pkg::release_checks++;
      zero_at_release: assert (value === '0) else begin
        ifp_bound_rules_pkg::misses++;
        $error("%m: 0x%0h at the reset release at %0t, expected 0", value, $realtime);
      end
    end
    asserted = 0;
  end

endmodule

// A burst is open from its load start until its last word is taken. The
// count is compared from the first reset that the checker sees, because the
// count starts unknown and a reset low from time 0 has no falling edge.
module ifp_open_burst_rule (
  input logic       clk,
  input logic       rst_n,
  input logic       load_start,
  input logic       burst_done,
  input logic [1:0] open_bursts
);

  int expected = 0;
  bit known = 0;

  always @(negedge rst_n) begin
    expected = 0;
    known = 1;
  end

  always @(posedge clk) begin
    if ($sampled(rst_n) !== 1'b1) begin
      expected = 0;
      known = 1;
    end else if (known) begin
      ifp_bound_rules_pkg::burst_checks++;
      if (expected >= 2) ifp_bound_rules_pkg::burst_two_open++;
      open_bursts_match: assert ($sampled(open_bursts) === 2'(expected) && expected >= 0 && expected <= 3) else begin
        ifp_bound_rules_pkg::misses++;
        $error("%m: open_bursts %0d at %0t, expected %0d", $sampled(open_bursts), $realtime, expected);
        expected = $sampled(open_bursts);
      end
      expected = expected + int'($sampled(load_start)) - int'($sampled(burst_done));
    end
  end

endmodule

// the lane takes the pair of its period only at a load start that finds it idle
module ifp_period_pair_rule (
  input logic       clk,
  input logic       idle,
  input logic       load_start,
  input logic [1:0] period_pair
);

  logic [1:0] previous_pair;
  bit         previous_taken = 0;
  bit         started = 0;

  always @(posedge clk) begin
    if (started) begin
      ifp_bound_rules_pkg::pair_checks++;
      if ($sampled(period_pair) !== previous_pair) ifp_bound_rules_pkg::pair_changes++;
      period_pair_held: assert ($sampled(period_pair) === previous_pair || previous_taken) else begin
        ifp_bound_rules_pkg::misses++;
        $error("%m: period_pair %b after %b at %0t with no load start taken in IDLE", $sampled(period_pair),
               previous_pair, $realtime);
      end
    end
    previous_pair = $sampled(period_pair);
    previous_taken = ($sampled(idle) === 1'b1 && $sampled(load_start) === 1'b1);
    started = 1;
  end

endmodule

// the head word of a lane buffer changes only at an edge that pushes or pops it
module ifp_head_rule #(
  parameter int LANES = 1
) (
  input logic                   clk,
  input logic [LANES-1:0]       lane_valid,
  input logic [LANES-1:0]       lane_ready,
  input logic                   take,
  input logic                   selected,
  input logic [31:0]            head_data [LANES],
  input logic [2:0]             head_tag [LANES],
  input logic                   head_last [LANES]
);

  logic [LANES-1:0][35:0] head;
  logic [LANES-1:0]       moved;
  logic [LANES-1:0][35:0] previous_head;
  logic [LANES-1:0]       previous_moved;
  bit                     started = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign head[lane] = {head_last[lane], head_tag[lane], head_data[lane]};
    assign moved[lane] = (lane_valid[lane] & lane_ready[lane]) | (take & (selected == 1'(lane)));
  end

  always @(posedge clk) begin
    if (started) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ifp_bound_rules_pkg::head_checks++;
        if ($sampled(head[lane]) !== previous_head[lane]) ifp_bound_rules_pkg::head_changes++;
        head_held: assert ($sampled(head[lane]) === previous_head[lane] || previous_moved[lane] === 1'b1) else begin
          ifp_bound_rules_pkg::misses++;
          $error("%m: head of lane %0d changed from 0x%09h to 0x%09h at %0t with no push or pop", lane,
                 previous_head[lane], $sampled(head[lane]), $realtime);
        end
      end
    end
    previous_head = $sampled(head);
    previous_moved = $sampled(moved);
    started = 1;
  end

endmodule

// The bench prints its verdict before these lines, so the verdict is
// repeated last. A rule can meet none of its cases in one run, so the counts
// are added up over the runs outside the simulator.
module ifp_bound_rules_report;
  import ifp_bound_rules_pkg::*;

  final begin
    $display("bound rule no_read_in_write: %0d macro write cycles checked", macro_checks);
    $display("bound rule held_in_reset: %0d register edges in reset checked", reset_checks);
    $display("bound rule zero_at_release: %0d register releases checked", release_checks);
    $display("bound rule open_bursts_match: %0d edges checked, %0d with two bursts open", burst_checks, burst_two_open);
    $display("bound rule period_pair_held: %0d edges checked, %0d changes", pair_checks, pair_changes);
    $display("bound rule head_held: %0d edges checked, %0d changes", head_checks, head_changes);
    if (misses == 0 && ifp_tb_pkg::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d bound rule misses", misses);
    end
  end

endmodule

bind ifp_top_tb ifp_bound_rules_report u_bound_rules_report ();

// macro ports
bind RM_IHPSG13_1P_256x16_c2_bm_bist ifp_macro_port_rule port_a_rule (A_CLK, A_MEN, A_WEN, A_REN);
bind RM_IHPSG13_1P_256x32_c2_bm_bist ifp_macro_port_rule port_a_rule (A_CLK, A_MEN, A_WEN, A_REN);
bind RM_IHPSG13_1P_512x64_c2_bm_bist ifp_macro_port_rule port_a_rule (A_CLK, A_MEN, A_WEN, A_REN);
bind RM_IHPSG13_2P_512x32_c2_bm_bist ifp_macro_port_rule port_a_rule (A_CLK, A_MEN, A_WEN, A_REN);
bind RM_IHPSG13_2P_512x32_c2_bm_bist ifp_macro_port_rule port_b_rule (B_CLK, B_MEN, B_WEN, B_REN);

// partition counts and held values
bind ifp_partition ifp_open_burst_rule open_burst_rule (core_clk, rst_n, load_start, burst_done, open_bursts);
bind ifp_lane ifp_period_pair_rule period_pair_rule (clk, state == IDLE, load_start, period_pair);
bind ifp_spectrum_port ifp_head_rule #(.LANES(LANES)) head_rule (
  clk, lane_valid, lane_ready, take, selected, head_data, head_tag, head_last);

// registers with a reset, all of which reset to 0
bind ifp_reset_sync ifp_reset_rule reset_first_stage (clk, rst_n, first_stage);
bind ifp_reset_sync ifp_reset_rule reset_second_stage (clk, rst_n, second_stage);
bind ifp_sync ifp_reset_rule reset_first_stage (clk, rst_n, first_stage);
bind ifp_sync ifp_reset_rule reset_q (clk, rst_n, q);

bind ifp_partition ifp_reset_rule reset_beat_valid_q (core_clk, rst_n, beat_valid_q);
bind ifp_partition ifp_reset_rule #(2) reset_open_bursts (core_clk, rst_n, open_bursts);
bind ifp_partition ifp_reset_rule reset_busy (core_clk, rst_n, busy);

bind ifp_window_table ifp_reset_rule reset_write_pending (clk, rst_n, write_pending);

bind ifp_corner_turn ifp_reset_rule reset_fill_half (clk, rst_n, fill_half);
bind ifp_corner_turn ifp_reset_rule #(8) reset_fill_count (clk, rst_n, fill_count);
bind ifp_corner_turn ifp_reset_rule #(2) reset_full (clk, rst_n, full);
bind ifp_corner_turn ifp_reset_rule reset_fill_ready (clk, rst_n, fill_ready);
bind ifp_corner_turn ifp_reset_rule reset_arming (clk, rst_n, arming);
bind ifp_corner_turn ifp_reset_rule reset_loading (clk, rst_n, loading);
bind ifp_corner_turn ifp_reset_rule reset_read_half (clk, rst_n, read_half);
bind ifp_corner_turn ifp_reset_rule #(2) reset_period (clk, rst_n, period);
bind ifp_corner_turn ifp_reset_rule reset_copy (clk, rst_n, copy);
bind ifp_corner_turn ifp_reset_rule #(8) reset_step (clk, rst_n, step);
bind ifp_corner_turn ifp_reset_rule #(6) reset_copy_count (clk, rst_n, copy_count);
bind ifp_corner_turn ifp_reset_rule reset_load_start (clk, rst_n, load_start);
bind ifp_corner_turn ifp_reset_rule reset_load_bank (clk, rst_n, load_bank);
bind ifp_corner_turn ifp_reset_rule reset_load_slot (clk, rst_n, load_slot);
bind ifp_corner_turn ifp_reset_rule reset_issued (clk, rst_n, issued);
bind ifp_corner_turn ifp_reset_rule reset_issued_last (clk, rst_n, issued_last);
bind ifp_corner_turn ifp_reset_rule reset_load_valid (clk, rst_n, load_valid);
bind ifp_corner_turn ifp_reset_rule reset_load_last (clk, rst_n, load_last);

bind ifp_lane ifp_reset_rule #(3) reset_state (clk, rst_n, state);
bind ifp_lane ifp_reset_rule reset_fft_start (clk, rst_n, fft_start);
bind ifp_lane ifp_reset_rule reset_transform_done (clk, rst_n, transform_done);
bind ifp_lane ifp_reset_rule reset_pipe_active (clk, rst_n, pipe_active);

bind ifp_lane_load ifp_reset_rule reset_valid_1 (clk, rst_n, valid_1);
bind ifp_lane_load ifp_reset_rule reset_last_1 (clk, rst_n, last_1);
bind ifp_lane_load ifp_reset_rule reset_valid_2 (clk, rst_n, valid_2);
bind ifp_lane_load ifp_reset_rule reset_last_2 (clk, rst_n, last_2);
bind ifp_lane_load ifp_reset_rule reset_write_valid (clk, rst_n, write_valid);
bind ifp_lane_load ifp_reset_rule reset_write_last (clk, rst_n, write_last);
bind ifp_lane_load ifp_reset_rule #(3) reset_main_wide (clk, rst_n, main_wide);
bind ifp_lane_load ifp_reset_rule #(3) reset_free_wide (clk, rst_n, free_wide);

bind ifp_fft_engine ifp_reset_rule reset_busy (clk, rst_n, busy);
bind ifp_fft_engine ifp_reset_rule reset_done (clk, rst_n, done);
bind ifp_fft_engine ifp_reset_rule #(2) reset_slot (clk, rst_n, slot);
bind ifp_fft_engine ifp_reset_rule #(2) reset_span_code (clk, rst_n, span_code);
bind ifp_fft_engine ifp_reset_rule reset_region (clk, rst_n, region);
bind ifp_fft_engine ifp_reset_rule #(7) reset_next_group (clk, rst_n, next_group);
bind ifp_fft_engine ifp_reset_rule #(4) reset_stage_valid (clk, rst_n, stage_valid);
bind ifp_fft_engine ifp_reset_rule #(2) reset_pass_shift (clk, rst_n, pass_shift);
bind ifp_fft_engine ifp_reset_rule #(4) reset_exponent (clk, rst_n, exponent);
bind ifp_fft_engine ifp_reset_rule reset_exceeds_13 (clk, rst_n, exceeds_13);
bind ifp_fft_engine ifp_reset_rule reset_exceeds_14 (clk, rst_n, exceeds_14);
bind ifp_fft_engine ifp_reset_rule reset_exceeds_15 (clk, rst_n, exceeds_15);
bind ifp_fft_engine ifp_reset_rule reset_bank0_enable (clk, rst_n, bank0_enable);
bind ifp_fft_engine ifp_reset_rule reset_bank0_write (clk, rst_n, bank0_write);
bind ifp_fft_engine ifp_reset_rule #(8) reset_bank0_address (clk, rst_n, bank0_address);
bind ifp_fft_engine ifp_reset_rule reset_bank1_enable (clk, rst_n, bank1_enable);
bind ifp_fft_engine ifp_reset_rule reset_bank1_write (clk, rst_n, bank1_write);
bind ifp_fft_engine ifp_reset_rule #(8) reset_bank1_address (clk, rst_n, bank1_address);
bind ifp_fft_engine ifp_reset_rule reset_write_swap (clk, rst_n, write_swap);
bind ifp_fft_engine ifp_reset_rule #(4) reset_slot_select (clk, rst_n, slot_select);
bind ifp_fft_engine ifp_reset_rule reset_bank_select (clk, rst_n, bank_select);

bind ifp_lane_reader ifp_reset_rule reset_running (clk, rst_n, running);
bind ifp_lane_reader ifp_reset_rule reset_preamble (clk, rst_n, preamble);
bind ifp_lane_reader ifp_reset_rule #(7) reset_index (clk, rst_n, index);
bind ifp_lane_reader ifp_reset_rule #(2) reset_slot (clk, rst_n, slot);
bind ifp_lane_reader ifp_reset_rule #($bits(flight_1)) reset_flight_1 (clk, rst_n, flight_1);
bind ifp_lane_reader ifp_reset_rule #($bits(flight_2)) reset_flight_2 (clk, rst_n, flight_2);
bind ifp_lane_reader ifp_reset_rule #(6) reset_angle_count (pipe_clk, rst_n, angle_count);
bind ifp_lane_reader ifp_reset_rule reset_pending (clk, rst_n, pending);
bind ifp_lane_reader ifp_reset_rule #(6) reset_write_count (clk, rst_n, write_count);
bind ifp_lane_reader ifp_reset_rule reset_phase_mode (clk, rst_n, phase_mode);
bind ifp_lane_reader ifp_reset_rule reset_output_mode (clk, rst_n, output_mode);
bind ifp_lane_reader ifp_reset_rule reset_phase_done (clk, rst_n, phase_done);
bind ifp_lane_reader ifp_reset_rule reset_output_done (clk, rst_n, output_done);
bind ifp_lane_reader ifp_reset_rule reset_capture_valid (pipe_clk, rst_n, capture_valid);
bind ifp_lane_reader ifp_reset_rule reset_separate_valid (pipe_clk, rst_n, separate_valid);
bind ifp_lane_reader ifp_reset_rule reset_odd_waiting (pipe_clk, rst_n, odd_waiting);

bind ifp_cordic ifp_reset_rule #(16) reset_valid (clk, rst_n, {valid[0], valid[1], valid[2], valid[3],
  valid[4], valid[5], valid[6], valid[7], valid[8], valid[9], valid[10], valid[11], valid[12], valid[13],
  valid[14], valid[15]});

bind ifp_lane_scale ifp_reset_rule reset_valid_1 (clk, rst_n, valid_1);
bind ifp_lane_scale ifp_reset_rule reset_valid_2 (clk, rst_n, valid_2);
bind ifp_lane_scale ifp_reset_rule reset_valid_3 (clk, rst_n, valid_3);
bind ifp_lane_scale ifp_reset_rule reset_out_valid (clk, rst_n, out_valid);

bind ifp_lane_output ifp_reset_rule #(8) reset_position (clk, rst_n, position);
bind ifp_lane_output ifp_reset_rule reset_out_valid (clk, rst_n, out_valid);

bind ifp_spectrum_port ifp_reset_rule #(2) reset_count (clk, rst_n, g_buffer[0].count);
