module ifp_corner_turn #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_step,
  input  logic [7:0]   cfg_zpd_step,
  input  logic         lanes_ready,
  input  logic [15:0]  window_read_data,
  output logic         fill_ready,
  output logic         window_read,
  output logic [7:0]   window_address,
  output logic         load_start,
  output logic         load_bank,
  output logic         load_slot,
  output logic         load_valid,
  output logic         load_copy,
  output logic [7:0]   load_step,
  output logic [63:0]  load_pixels,
  output logic [63:0]  load_means,
  output logic [15:0]  load_window,
  output logic         load_last,
  output logic         holding
);

  localparam int PERIODS = 4 / LANES;

  logic       fill_half;
  logic [7:0] fill_count;
  logic [1:0] full;
  logic       read_half;
  logic       arming;
  logic       loading;
  logic [1:0] period;
  logic       copy;
  logic [7:0] step;
  logic [5:0] copy_count;
  logic       issued;
  logic       issued_last;
  logic [7:0] issued_step;
  logic       issued_copy;
  logic [8:0] bank_address;
  logic [63:0] bank_a_data;
  logic [63:0] bank_b_data;
  logic       fill_done;
  logic       fill_half_next;
  logic [7:0] fill_count_next;
  logic [1:0] full_set;
  logic [1:0] full_clear;
  logic [1:0] full_next;
  logic       issue;
  logic       issue_last;
  logic       release_half;
  logic       start;

  // fill side
  always_comb begin
    fill_done = beat_valid & (fill_count == 8'd255);
    fill_half_next = fill_half ^ fill_done;
    fill_count_next = fill_count + {7'd0, beat_valid};
    full_set = {fill_done & fill_half, fill_done & ~fill_half};
    full_clear = {release_half & read_half, release_half & ~read_half};
    full_next = (full & ~full_clear) | full_set;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      fill_count <= 8'd0;
      full <= 2'b00;
      fill_ready <= 1'b0;
    end else begin
      fill_half <= fill_half_next;
      fill_count <= fill_count_next;
      full <= full_next;
      // formed from the next state, so a handover shows in the cycle after its write
      fill_ready <= ~full_next[fill_half_next] & (fill_count_next == 8'd0);
    end
  end

  assign holding = full[0] | full[1] | (fill_count != 8'd0);

  // pixel sums per half
  logic        sum_clk_0;
  logic        sum_clk_1;
  logic [7:0][23:0] sums_0;
  logic [7:0][23:0] sums_1;
  logic [7:0][23:0] fill_sums;
  logic [7:0][23:0] read_sums;
  logic [7:0][23:0] sum_next;

  // the first beat of a fill starts from zero, so the sums are never cleared
  always_comb begin
    fill_sums = fill_half ? sums_1 : sums_0;
    read_sums = read_half ? sums_1 : sums_0;
    for (int k = 0; k < 8; k++) begin
      sum_next[k] = ((fill_count == 8'd0) ? 24'd0 : fill_sums[k]) + {8'd0, beat_data[16*k +: 16]};
    end
  end

  ifp_clock_gate u_sum_gate_0 (
    .clk         (clk),
    .enable      (beat_valid & ~fill_half),
    .test_enable (test_mode),
    .gated_clk   (sum_clk_0)
  );

  ifp_clock_gate u_sum_gate_1 (
    .clk         (clk),
    .enable      (beat_valid & fill_half),
    .test_enable (test_mode),
    .gated_clk   (sum_clk_1)
  );

  always_ff @(posedge sum_clk_0) begin
    sums_0 <= sum_next;
  end

  always_ff @(posedge sum_clk_1) begin
    sums_1 <= sum_next;
  end

  // pair periods
  always_comb begin
    start = ~arming & ~loading & full[read_half] & lanes_ready & ~issued & ~load_valid;
    issue = loading & ~beat_valid;
    issue_last = issue & copy & (copy_count == 6'd63);
    // the half is released as its last read is issued, because a beat written
    // after that edge cannot change data that the bank has already read
    release_half = issue_last & (period == 2'(PERIODS - 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arming <= 1'b0;
      loading <= 1'b0;
      read_half <= 1'b0;
      period <= 2'd0;
      copy <= 1'b0;
      step <= 8'd0;
      copy_count <= 6'd0;
      load_start <= 1'b0;
      load_bank <= 1'b0;
      load_slot <= 1'b0;
    end else begin
      arming <= start;
      load_start <= arming;
      if (start) begin
        load_bank <= (LANES == 1) ? period[1] : period[0];
        load_slot <= (LANES == 1) ? period[0] : 1'b0;
      end
      if (arming) begin
        loading <= 1'b1;
        copy <= 1'b0;
        step <= 8'd0;
      end else if (issue) begin
        if (!copy && step == 8'd255) begin
          copy <= 1'b1;
          step <= cfg_zpd_step - 8'd32;
          copy_count <= 6'd0;
        end else begin
          step <= step + 8'd1;
          copy_count <= copy_count + 6'd1;
        end
        if (issue_last) begin
          loading <= 1'b0;
          period <= release_half ? 2'd0 : period + 2'd1;
          read_half <= read_half ^ release_half;
        end
      end
    end
  end

  // bank ports, beat writes first
  assign bank_address = beat_valid ? {fill_half, beat_step} : {read_half, step};

  ifp_sram_512x64 u_bank_a (
    .clk        (clk),
    .enable     (beat_valid | (issue & ~load_bank)),
    .write      (beat_valid),
    .address    (bank_address),
    .write_data (beat_data[63:0]),
    .read_data  (bank_a_data)
  );

  ifp_sram_512x64 u_bank_b (
    .clk        (clk),
    .enable     (beat_valid | (issue & load_bank)),
    .write      (beat_valid),
    .address    (bank_address),
    .write_data (beat_data[127:64]),
    .read_data  (bank_b_data)
  );

  // a beat is written into the fill half in the cycle it arrives
  always_ff @(negedge clk) begin
    if (rst_n) begin
      return_path_bank: assert (!beat_valid || bank_address == {fill_half, beat_step});
    end
  end

  assign window_read = issue;
  assign window_address = step;

  // load stream, aligned with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_last <= 1'b0;
      load_valid <= 1'b0;
      load_last <= 1'b0;
    end else begin
      issued <= issue;
      issued_last <= issue_last;
      load_valid <= issued;
      load_last <= issued_last;
    end
  end

  always_ff @(posedge clk) begin
    issued_step <= step;
    issued_copy <= copy;
    load_step <= issued_step;
    load_copy <= issued_copy;
  end

  assign load_pixels = load_bank ? bank_b_data : bank_a_data;
  assign load_window = window_read_data;

  // means are loaded in the cycle before load_start, so they are valid with it
  logic means_clk;

  ifp_clock_gate u_means_gate (
    .clk         (clk),
    .enable      (arming),
    .test_enable (test_mode),
    .gated_clk   (means_clk)
  );

  always_ff @(posedge means_clk) begin
    for (int k = 0; k < 4; k++) begin
      load_means[16*k +: 16] <= read_sums[4*load_bank + k][23:8] + {15'd0, read_sums[4*load_bank + k][7]};
    end
  end

endmodule
