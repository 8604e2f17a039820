module ifp_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0]       spec_valid,
  output logic [3:0]       spec_ready,
  input  logic [3:0][31:0] spec_data,
  input  logic [3:0]       spec_last,
  input  logic [3:0][3:0]  spec_tag,
  input  logic [3:0][6:0]  head_group,
  input  logic [3:0][5:0]  head_row,
  output logic [3:0]       pop,
  output logic [63:0]      m_axis_tdata,
  output logic [15:0]      m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             empty
);

  // beats that may be in flight between the read port and the stream
  localparam int BEAT_CREDITS = 3;

  logic        grant_active;
  logic [1:0]  grant_part;
  logic [1:0]  last_grant;
  logic [1:0]  pick;
  logic        pick_found;
  logic        grant;
  logic        take;
  logic [3:0]  handshake;

  logic        write_half;
  logic        read_half;
  logic [1:0]  half_busy;
  logic [1:0]  half_full;
  logic [1:0][3:0] half_mask;
  logic [1:0]  half_tag_high;
  logic [1:0][6:0] half_group;
  logic [1:0][5:0] half_row;

  logic        in_valid;
  logic        in_last;
  logic [2:0]  in_tag;
  logic [31:0] in_data;
  logic [3:0][5:0] word_count;
  logic [5:0]  write_word;
  logic [8:0]  write_address;

  logic        stream_active;
  logic [1:0]  stream_slot;
  logic [5:0]  stream_word;
  logic [3:0]  stream_remaining;
  logic [3:0]  remaining_after;
  logic [1:0]  first_slot;
  logic [1:0]  next_slot;
  logic        read_even;
  logic        read_odd;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic [1:0]  reserved;

  logic        read1_valid;
  logic        read1_odd;
  logic        read1_last;
  logic [15:0] read1_user;
  logic        read2_valid;
  logic        read2_odd;
  logic        read2_last;
  logic [15:0] read2_user;
  logic [31:0] low_word;
  logic        beat_valid;
  logic [63:0] beat_data;

  logic        out_free;
  logic        out_take;
  logic [1:0]  buffer_count;
  logic        buffer_read;
  logic        buffer_write;
  logic [1:0][63:0] buffer_data;
  logic [1:0][15:0] buffer_user;
  logic [1:0]  buffer_last;

  // round-robin grant of whole bursts
  always_comb begin
    pick = last_grant;
    pick_found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_found && spec_valid[2'(last_grant + 2'(offset))]) begin
        pick = 2'(last_grant + 2'(offset));
        pick_found = 1'b1;
      end
    end
  end

  assign grant_active = |spec_ready;
  assign grant = !grant_active && !half_busy[write_half] && pick_found;
  assign handshake = spec_valid & spec_ready;
  assign take = |handshake;

  // the last word of a group's last burst releases its queue entry
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = handshake[p] && spec_last[p] && spec_tag[p][2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_ready <= 4'd0;
      grant_part <= 2'd0;
      last_grant <= 2'd3;
    end else if (grant) begin
      spec_ready <= 4'd1 << pick;
      grant_part <= pick;
      last_grant <= pick;
    end else if (take && spec_last[grant_part]) begin
      spec_ready <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      half_group[write_half] <= head_group[pick];
      half_row[write_half] <= head_row[pick];
    end
    if (in_valid) begin
      half_tag_high[write_half] <= in_tag[2];
    end
  end

  // input register, then the buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_data <= spec_data[grant_part];
      in_tag <= spec_tag[grant_part][2:0];
      in_last <= spec_last[grant_part];
    end
  end

  assign write_word = word_count[in_tag[1:0]];
  assign write_address = {write_half, in_tag[1:0], write_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      write_half <= 1'b0;
      half_full <= 2'd0;
      half_mask <= '0;
    end else begin
      if (grant) begin
        word_count <= '0;
        half_mask[write_half] <= 4'd0;
      end else if (in_valid) begin
        word_count[in_tag[1:0]] <= write_word + 6'd1;
        half_mask[write_half][in_tag[1:0]] <= 1'b1;
        if (in_last) begin
          half_full[write_half] <= 1'b1;
          write_half <= !write_half;
        end
      end
      if (read_odd && stream_word == 6'd63 && remaining_after == 4'd0) begin
        half_full[read_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy <= 2'd0;
    end else begin
      if (grant) begin
        half_busy[write_half] <= 1'b1;
      end
      if (read_odd && stream_word == 6'd63 && remaining_after == 4'd0) begin
        half_busy[read_half] <= 1'b0;
      end
    end
  end

  ifp_sram_2p_512x32 u_buffer (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_address),
    .write_data    (in_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // stream reads, slot by slot, two words a beat
  always_comb begin
    first_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (half_mask[read_half][slot]) begin
        first_slot = 2'(slot);
      end
    end
  end

  assign remaining_after = stream_remaining & ~(4'd1 << stream_slot);

  always_comb begin
    next_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (remaining_after[slot]) begin
        next_slot = 2'(slot);
      end
    end
  end

  assign read_even = stream_active && !stream_word[0] && reserved < 2'(BEAT_CREDITS);
  assign read_odd = stream_active && stream_word[0];
  assign read_enable = read_even || read_odd;
  assign read_address = {read_half, stream_slot, stream_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_slot <= 2'd0;
      stream_word <= 6'd0;
      stream_remaining <= 4'd0;
      read_half <= 1'b0;
    end else if (!stream_active) begin
      if (half_full[read_half]) begin
        stream_active <= 1'b1;
        stream_slot <= first_slot;
        stream_word <= 6'd0;
        stream_remaining <= half_mask[read_half];
      end
    end else if (read_enable) begin
      stream_word <= stream_word + 6'd1;
      if (read_odd && stream_word == 6'd63) begin
        stream_remaining <= remaining_after;
        stream_slot <= next_slot;
        if (remaining_after == 4'd0) begin
          stream_active <= 1'b0;
          read_half <= !read_half;
        end
      end
    end
  end

  // read pipeline, matching the two-cycle read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_enable;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_odd <= read_odd;
    read1_last <= stream_word == 6'd63;
    read1_user <= {half_row[read_half], half_group[read_half], half_tag_high[read_half], stream_slot};
    read2_odd <= read1_odd;
    read2_last <= read1_last;
    read2_user <= read1_user;
  end

  always_ff @(posedge clk) begin
    if (read2_valid && !read2_odd) begin
      low_word <= read_data;
    end
  end

  assign beat_valid = read2_valid && read2_odd;
  assign beat_data = {read_data, low_word};

  // output register with a two-beat buffer behind it
  assign out_take = m_axis_tvalid && m_axis_tready;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 2'd0;
    end else begin
      reserved <= reserved + 2'(read_even) - 2'(out_take);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      if (out_free) begin
        if (buffer_count != 2'd0) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= buffer_last[buffer_read];
          buffer_read <= !buffer_read;
        end else if (beat_valid) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= read2_last;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end
      if (beat_valid && !(out_free && buffer_count == 2'd0)) begin
        buffer_write <= !buffer_write;
      end
      buffer_count <= buffer_count
                      + 2'(beat_valid && !(out_free && buffer_count == 2'd0))
                      - 2'(out_free && buffer_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (buffer_count != 2'd0) begin
        m_axis_tdata <= buffer_data[buffer_read];
        m_axis_tuser <= buffer_user[buffer_read];
      end else if (beat_valid) begin
        m_axis_tdata <= beat_data;
        m_axis_tuser <= read2_user;
      end
    end
  end

  // the two-beat buffer fills only while the stream stalls, so its clock is
  // gated on a store, and stays open in reset for random-start simulations
  logic buffer_clk;

  ifp_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      ((beat_valid && !(out_free && buffer_count == 2'd0)) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (beat_valid && !(out_free && buffer_count == 2'd0)) begin
      buffer_data[buffer_write] <= beat_data;
      buffer_user[buffer_write] <= read2_user;
      buffer_last[buffer_write] <= read2_last;
    end
  end

  assign empty = half_busy == 2'd0 && reserved == 2'd0;

endmodule
