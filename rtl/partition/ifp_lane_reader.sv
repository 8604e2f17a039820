module ifp_lane_reader (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        phase_start,
  input  logic        output_start,
  input  logic [31:0] bank0_read_data,
  input  logic [31:0] bank1_read_data,
  output logic        bank0_enable,
  output logic        bank0_write,
  output logic [7:0]  bank0_address,
  output logic [31:0] bank0_write_data,
  output logic        bank1_enable,
  output logic        bank1_write,
  output logic [7:0]  bank1_address,
  output logic [31:0] bank1_write_data,
  output logic        vector_mode,
  output logic        item_valid,
  output logic [16:0] item_x,
  output logic [16:0] item_y,
  output logic [15:0] item_theta,
  input  logic        angle_valid,
  input  logic [15:0] angle,
  output logic        phase_done,
  output logic        output_done,
  output logic        busy
);

  localparam logic [1:0] SLOT_FIRST = 2'd0;
  localparam logic [1:0] SLOT_MIRROR = 2'd1;
  localparam logic [1:0] SLOT_WRITE = 2'd2;

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int i = 0; i < 6; i++) begin
      reverse6[i] = value[5-i];
    end
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7-i];
    end
  endfunction

  // read sequence
  logic       phase_mode;
  logic       output_mode;
  logic       running;
  logic       preamble;
  logic [6:0] index;
  logic [1:0] slot;
  logic       read_issue;
  logic       last_read;
  logic       drop;

  typedef struct packed {
    logic       valid;
    logic       preamble;
    logic [6:0] index;
    logic [1:0] slot;
    logic       bank;
    logic       fetch;
  } token_t;

  token_t flight_1;
  token_t flight_2;
  token_t issued;

  assign drop = flight_2.valid & ~tick;
  assign read_issue = running & tick & (slot != SLOT_WRITE);

  always_comb begin
    if (phase_mode) begin
      last_read = (index == 7'd31) & (slot == SLOT_WRITE);
    end else begin
      last_read = ~preamble & (index == 7'd127) & (slot == SLOT_MIRROR);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      preamble <= 1'b0;
      index <= 7'd0;
      slot <= SLOT_FIRST;
    end else if (phase_start || output_start) begin
      running <= 1'b1;
      preamble <= output_start;
      index <= 7'd0;
      slot <= SLOT_FIRST;
    end else if (drop) begin
      // a read that arrives while the pipeline is stalled is lost, so the sequence restarts at it
      running <= 1'b1;
      preamble <= flight_2.preamble;
      index <= flight_2.index;
      slot <= flight_2.slot;
    end else if (running && tick) begin
      if (last_read) begin
        running <= 1'b0;
      end
      if (preamble) begin
        preamble <= 1'b0;
      end else if (phase_mode && slot != SLOT_WRITE) begin
        slot <= slot + 2'd1;
      end else if (!phase_mode && slot == SLOT_FIRST) begin
        slot <= SLOT_MIRROR;
      end else begin
        slot <= SLOT_FIRST;
        index <= index + 7'd1;
      end
    end
  end

  // read addresses
  logic [7:0] data_logical;
  logic       data_bank;
  logic [7:0] data_address;
  logic [7:0] fetch_logical;
  logic       fetch_bank;
  logic       fetch;

  always_comb begin
    if (phase_mode) begin
      if (slot == SLOT_FIRST) begin
        data_logical = {2'b00, reverse6(index[5:0])};
      end else begin
        data_logical = {2'b00, reverse6(6'd0 - index[5:0])};
      end
    end else begin
      if (slot == SLOT_FIRST) begin
        data_logical = reverse8({1'b0, index});
      end else begin
        data_logical = reverse8(8'd0 - {1'b0, index});
      end
    end
  end

  assign data_bank = ^data_logical;
  assign data_address = {phase_mode, data_logical[7:1]};

  // phase word m + 2 is fetched in the bin of 4m or 4m + 1 whose first word is in the other bank
  assign fetch_logical = 8'd66 + {3'b000, index[6:2]};
  assign fetch_bank = ^fetch_logical;
  assign fetch = output_mode & ~preamble & (slot == SLOT_FIRST) & ~index[1]
               & (index[6:2] <= 5'd29) & (fetch_bank != data_bank);

  always_comb begin
    issued.valid = read_issue;
    issued.preamble = preamble;
    issued.index = index;
    issued.slot = slot;
    issued.bank = data_bank;
    issued.fetch = fetch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_1 <= '0;
      flight_2 <= '0;
    end else begin
      flight_1 <= issued;
      flight_2 <= flight_1;
      if (drop) begin
        flight_1.valid <= 1'b0;
        flight_2.valid <= 1'b0;
      end
    end
  end

  // phase words from the angles, which arrive as even and odd pixel of each bin in turn
  logic        pending;
  logic [31:0] pending_word;
  logic [4:0]  pending_bin;
  logic [15:0] even_angle;
  logic [5:0]  angle_count;
  logic        write_now;
  logic [7:0]  write_logical;
  logic        write_bank;
  logic [5:0]  write_count;
  logic        word_arrives;

  assign word_arrives = tick & angle_valid & angle_count[0];
  assign write_now = pending & phase_mode & ~read_issue;
  assign write_logical = 8'd64 + {3'b000, pending_bin};
  assign write_bank = ^write_logical;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_count <= 6'd0;
    end else if (angle_valid) begin
      angle_count <= angle_count + 6'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (angle_valid) begin
      if (angle_count[0]) begin
        pending_word <= {angle, even_angle};
        pending_bin <= angle_count[5:1];
      end else begin
        even_angle <= angle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write_count <= 6'd0;
    end else begin
      if (word_arrives) begin
        pending <= 1'b1;
      end else if (write_now) begin
        pending <= 1'b0;
      end
      if (phase_start) begin
        write_count <= 6'd0;
      end else if (write_now) begin
        write_count <= write_count + 6'd1;
      end
    end
  end

  // bank ports
  always_comb begin
    bank0_enable = 1'b0;
    bank0_write = 1'b0;
    bank0_address = data_address;
    bank0_write_data = pending_word;
    bank1_enable = 1'b0;
    bank1_write = 1'b0;
    bank1_address = data_address;
    bank1_write_data = pending_word;
    if (read_issue && preamble) begin
      bank0_enable = 1'b1;
      bank1_enable = 1'b1;
      bank0_address = 8'ha0;
      bank1_address = 8'ha0;
    end else if (read_issue) begin
      if (data_bank) begin
        bank1_enable = 1'b1;
      end else begin
        bank0_enable = 1'b1;
      end
      if (fetch) begin
        if (fetch_bank) begin
          bank1_enable = 1'b1;
          bank1_address = {1'b1, fetch_logical[7:1]};
        end else begin
          bank0_enable = 1'b1;
          bank0_address = {1'b1, fetch_logical[7:1]};
        end
      end
    end else if (write_now) begin
      if (write_bank) begin
        bank1_enable = 1'b1;
        bank1_write = 1'b1;
        bank1_address = {1'b1, write_logical[7:1]};
      end else begin
        bank0_enable = 1'b1;
        bank0_write = 1'b1;
        bank0_address = {1'b1, write_logical[7:1]};
      end
    end
  end

  // modes and completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_mode <= 1'b0;
      output_mode <= 1'b0;
      phase_done <= 1'b0;
      output_done <= 1'b0;
    end else begin
      phase_done <= phase_mode & write_now & (write_count == 6'd31);
      output_done <= output_mode & ~running & ~flight_1.valid & ~flight_2.valid & ~output_done;
      if (phase_start) begin
        phase_mode <= 1'b1;
      end else if (phase_mode && write_now && write_count == 6'd31) begin
        phase_mode <= 1'b0;
      end
      if (output_start) begin
        output_mode <= 1'b1;
      end else if (output_mode && !running && !flight_1.valid && !flight_2.valid) begin
        output_mode <= 1'b0;
      end
    end
  end

  // capture at the bank outputs
  logic        capture_valid;
  logic [1:0]  capture_fraction;
  logic [31:0] first_word;
  logic [31:0] mirror_word;
  logic [31:0] data_word;
  logic [31:0] other_word;
  logic        arrival;
  logic        next_bin;

  assign arrival = flight_2.valid & ~flight_2.preamble;
  assign data_word = flight_2.bank ? bank1_read_data : bank0_read_data;
  assign other_word = flight_2.bank ? bank0_read_data : bank1_read_data;
  assign next_bin = output_mode & arrival & (flight_2.slot == SLOT_FIRST)
                  & (flight_2.index[1:0] == 2'd0) & (flight_2.index[6:2] != 5'd0);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= arrival & (flight_2.slot == SLOT_MIRROR);
    end
  end

  always_ff @(posedge pipe_clk) begin
    capture_fraction <= flight_2.index[1:0];
    if (arrival && flight_2.slot == SLOT_FIRST) begin
      first_word <= data_word;
    end
    if (arrival && flight_2.slot == SLOT_MIRROR) begin
      mirror_word <= data_word;
    end
  end

  // low-resolution phases around the current bin, even pixel in 15:0
  logic [31:0] negated_base;
  logic [31:0] following;
  logic [31:0] fetched;
  logic [31:0] delta;
  logic [31:0] three_quarters;

  function automatic logic [31:0] difference(input logic [31:0] upper, input logic [31:0] lower);
    difference = {upper[31:16] - lower[31:16], upper[15:0] - lower[15:0]};
  endfunction

  always_ff @(posedge pipe_clk) begin
    if (flight_2.valid && flight_2.preamble) begin
      negated_base <= difference(32'd0, bank1_read_data);
      following <= bank0_read_data;
      delta <= difference(bank0_read_data, bank1_read_data);
    end else if (next_bin) begin
      negated_base <= difference(32'd0, following);
      following <= fetched;
      if (flight_2.index[6:2] != 5'd31) begin
        delta <= difference(fetched, following);
      end
    end
    if (flight_2.valid && flight_2.fetch) begin
      fetched <= other_word;
    end
  end

  // three quarters of delta is ready one tick after delta, before the bin's mirror word is captured
  function automatic logic [15:0] scaled_three(input logic [15:0] value);
    logic signed [17:0] triple;
    triple = $signed({{2{value[15]}}, value}) + $signed({value[15], value, 1'b0});
    scaled_three = 16'(triple >>> 2);
  endfunction

  always_ff @(posedge pipe_clk) begin
    three_quarters <= {scaled_three(delta[31:16]), scaled_three(delta[15:0])};
  end

  // separation of the two pixels
  logic        separate_valid;
  logic        odd_waiting;
  logic [16:0] even_x;
  logic [16:0] even_y;
  logic [16:0] odd_x;
  logic [16:0] odd_y;
  logic [15:0] even_theta;
  logic [15:0] odd_theta;
  logic [31:0] fraction;

  function automatic logic [16:0] widen(input logic [15:0] value);
    widen = {value[15], value};
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      case (capture_fraction)
        2'd0: fraction[16*p +: 16] = 16'd0;
        2'd1: fraction[16*p +: 16] = 16'($signed(delta[16*p +: 16]) >>> 2);
        2'd2: fraction[16*p +: 16] = 16'($signed(delta[16*p +: 16]) >>> 1);
        default: fraction[16*p +: 16] = three_quarters[16*p +: 16];
      endcase
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      separate_valid <= 1'b0;
      odd_waiting <= 1'b0;
    end else begin
      separate_valid <= capture_valid;
      odd_waiting <= separate_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (capture_valid) begin
      even_x <= widen(first_word[15:0]) + widen(mirror_word[15:0]);
      even_y <= widen(first_word[31:16]) - widen(mirror_word[31:16]);
      odd_x <= widen(first_word[31:16]) + widen(mirror_word[31:16]);
      odd_y <= widen(mirror_word[15:0]) - widen(first_word[15:0]);
      even_theta <= negated_base[15:0] - fraction[15:0];
      odd_theta <= negated_base[31:16] - fraction[31:16];
    end
  end

  // even item first, odd item one tick later
  assign item_valid = separate_valid | odd_waiting;
  assign vector_mode = phase_mode;
  assign item_x = separate_valid ? even_x : odd_x;
  assign item_y = separate_valid ? even_y : odd_y;
  assign item_theta = separate_valid ? even_theta : odd_theta;

  assign busy = flight_1.valid | flight_2.valid | capture_valid | separate_valid | odd_waiting | pending;

endmodule
