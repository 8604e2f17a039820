module ifp_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              start,
  input  logic [31:0]       frame_base,
  input  logic [15:0]       row_count,
  output logic              running,
  output logic [15:0]       row,
  input  logic              table_write,
  input  logic [7:0]        table_address,
  input  logic [15:0]       table_data,
  input  logic [3:0]        fill_ready,
  output logic [31:0]       m_axi_araddr,
  output logic [5:0]        m_axi_arid,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [127:0]      m_axi_rdata,
  input  logic [5:0]        m_axi_rid,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  output logic [3:0]        beat_valid,
  output logic [127:0]      beat_data,
  output logic [7:0]        beat_step,
  output logic              error_valid,
  output logic [5:0]        error_id,
  output logic [7:0]        error_step,
  output logic [15:0]       error_row,
  output logic              stray_response,
  output logic [3:0][6:0]   head_group,
  output logic [3:0][5:0]   head_row,
  input  logic [3:0]        pop,
  input  logic              merge_empty
);

  // cycles from the last bank write of a group to the next start on that
  // partition, so that the sampled fill_ready already shows the filled half
  localparam int FILL_READY_WAIT = 1;
  // requests between the table read and the address channel
  localparam int REQUEST_CREDITS = 4;

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_WAIT  = 3'd1;
  localparam logic [2:0] STATE_ISSUE = 3'd2;
  localparam logic [2:0] STATE_NEXT  = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  localparam int SETTLE_BITS = FILL_READY_WAIT > 0 ? $clog2(FILL_READY_WAIT + 1) : 1;

  logic [2:0]  state;
  logic [6:0]  group;
  logic [7:0]  step;
  logic [1:0]  part;
  logic        group_start;
  logic        issue;
  logic        pipe_empty;
  logic        queues_empty;
  logic [2:0]  reserved;

  logic [3:0][6:0] pending;
  logic [3:0][SETTLE_BITS-1:0] settle;
  logic [3:0][15:0] fill_row;
  logic [3:0]  queue_full;
  logic [3:0]  fill_ready_seen;
  logic [3:0]  queue_empty;

  logic        table_enable;
  logic [7:0]  table_port_address;
  logic [15:0] table_read_data;

  logic        stage1_valid;
  logic [7:0]  stage1_step;
  logic        stage2_valid;
  logic [7:0]  stage2_step;
  logic        stage3_valid;
  logic [7:0]  stage3_step;
  logic [12:0] stage3_frame;
  logic [18:0] stage3_low;
  logic        stage3_carry;
  logic [19:0] low_sum;
  logic [12:0] high_sum;

  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic [REQUEST_CREDITS-1:0][31:0] fifo_address;
  logic [REQUEST_CREDITS-1:0][7:0]  fifo_step;
  logic [REQUEST_CREDITS-1:0][1:0]  fifo_part;

  logic        address_load;
  logic        id_available;
  logic [5:0]  id_next;

  logic        response_valid;
  logic [5:0]  response_id;
  logic [1:0]  response_resp;
  logic [127:0] response_data;
  logic [1:0]  response_part;
  logic [7:0]  response_step;
  logic        lookup_busy;
  logic        in_flight;
  logic        response_accept;
  logic        steer_clk;
  logic        land_valid;
  logic [5:0]  land_id;
  logic [1:0]  land_part;
  logic        free_valid;
  logic [5:0]  free_id;
  logic [1:0]  free_part;

  assign part = group[1:0];
  assign pipe_empty = !stage1_valid && !stage2_valid && !stage3_valid;
  assign queues_empty = &queue_empty;

  // group start rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ready_seen <= 4'd0;
    end else begin
      fill_ready_seen <= fill_ready;
    end
  end

  assign group_start = state == STATE_WAIT
                       && fill_ready_seen[part]
                       && pending[part] == 7'd0
                       && settle[part] == SETTLE_BITS'(FILL_READY_WAIT)
                       && !queue_full[part];

  assign issue = state == STATE_ISSUE && reserved < 3'(REQUEST_CREDITS);

  // scene sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      running <= 1'b0;
      group <= 7'd0;
      row <= 16'd0;
      step <= 8'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            running <= 1'b1;
            group <= 7'd0;
            row <= 16'd0;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (group_start) begin
            step <= 8'd0;
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (issue) begin
            step <= step + 8'd1;
            if (step == 8'd255) begin
              state <= STATE_NEXT;
            end
          end
        end
        STATE_NEXT: begin
          // the address stages use group and row, so they drain first
          if (pipe_empty) begin
            group <= group + 7'd1;
            if (group != 7'd127) begin
              state <= STATE_WAIT;
            end else if (row + 16'd1 == row_count) begin
              state <= STATE_DRAIN;
            end else begin
              row <= row + 16'd1;
              state <= STATE_WAIT;
            end
          end
        end
        STATE_DRAIN: begin
          if (queues_empty && merge_empty) begin
            running <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // per-partition landing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      settle <= {4{SETTLE_BITS'(FILL_READY_WAIT)}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        pending[p] <= pending[p]
                      + 7'(issue && part == 2'(p))
                      - 7'(free_valid && free_part == 2'(p));
        if (free_valid && free_part == 2'(p)) begin
          settle[p] <= '0;
        end else if (settle[p] != SETTLE_BITS'(FILL_READY_WAIT)) begin
          settle[p] <= settle[p] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      fill_row[part] <= row;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_queue
    ifp_group_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (group_start && part == 2'(p)),
      .push_group (group),
      .push_row   (row[5:0]),
      .pop        (pop[p]),
      .head_group (head_group[p]),
      .head_row   (head_row[p]),
      .full       (queue_full[p]),
      .empty      (queue_empty[p])
    );
  end

  // registration table, written only while idle
  assign table_enable = table_write || issue;
  assign table_port_address = table_write ? table_address : step;

  ifp_sram_256x16 u_reg_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_port_address),
    .write_data (table_data),
    .read_data  (table_read_data)
  );

  // address stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  assign low_sum = {1'b0, frame_base[18:0]} + {1'b0, stage2_step, group, 4'd0};
  assign high_sum = frame_base[31:19] + stage3_frame + 13'(stage3_carry);

  always_ff @(posedge clk) begin
    stage1_step <= step;
    stage2_step <= stage1_step;
    stage3_step <= stage2_step;
    stage3_frame <= row[12:0] + table_read_data[12:0];
    stage3_low <= low_sum[18:0];
    stage3_carry <= low_sum[19];
  end

  // request queue in front of the address channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(address_load);
      fifo_count <= fifo_count + 3'(stage3_valid) - 3'(address_load);
      if (stage3_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (address_load) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  logic fifo_clk;

  ifp_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (stage3_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (stage3_valid) begin
      fifo_address[fifo_write] <= {high_sum, stage3_low};
      fifo_step[fifo_write] <= stage3_step;
      fifo_part[fifo_write] <= part;
    end
  end

  // read address channel
  assign address_load = fifo_count != 3'd0 && id_available && (!m_axi_arvalid || m_axi_arready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (address_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      m_axi_araddr <= fifo_address[fifo_read];
      m_axi_arid <= id_next;
    end
  end

  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;

  ifp_id_table u_id_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .allocate      (address_load),
    .allocate_part (fifo_part[fifo_read]),
    .allocate_step (fifo_step[fifo_read]),
    .available     (id_available),
    .available_id  (id_next),
    .lookup_id     (response_id),
    .lookup_part   (response_part),
    .lookup_step   (response_step),
    .lookup_busy   (lookup_busy),
    .release_valid (free_valid),
    .release_id    (free_id)
  );

  // return path: R register, steer register, partition input, bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      response_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  // the R register loads only with a beat; its gate stays open in reset, as
  // the lane's gates do, for simulations from a random start
  logic response_clk;

  ifp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_id <= m_axi_rid;
    response_resp <= m_axi_rresp;
    response_data <= m_axi_rdata;
  end

  // An ID stays busy until its beat's bank write frees it, but it is
  // outstanding only until the beat is taken here. A beat whose ID is not
  // outstanding, a copy of one still on its way to the bank included, is
  // dropped and only flagged.
  assign in_flight = (land_valid && land_id == response_id) || (free_valid && free_id == response_id);
  assign response_accept = response_valid && lookup_busy && !in_flight;
  assign stray_response = response_valid && !response_accept;

  ifp_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (response_valid),
    .test_enable (test_mode),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    beat_data <= response_data;
    beat_step <= response_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
      land_valid <= 1'b0;
      free_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        beat_valid[p] <= response_accept && response_part == 2'(p);
      end
      land_valid <= response_accept;
      free_valid <= land_valid;
      error_valid <= response_valid && response_resp != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    land_id <= response_id;
    land_part <= response_part;
    free_id <= land_id;
    free_part <= land_part;
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      error_id <= response_id;
      error_step <= response_step;
      error_row <= fill_row[response_part];
    end
  end

endmodule
