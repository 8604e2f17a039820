module ifp_fft_engine (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic points_256,
  input  logic [1:0] first_shift,
  input  logic [31:0] bank0_read_data,
  input  logic [31:0] bank1_read_data,
  output logic busy,
  output logic done,
  output logic [3:0] exponent,
  output logic bank0_enable,
  output logic bank0_write,
  output logic [7:0] bank0_address,
  output logic [31:0] bank0_write_data,
  output logic bank1_enable,
  output logic bank1_write,
  output logic [7:0] bank1_address,
  output logic [31:0] bank1_write_data
);

  // insert the two zero bits of the pass's spans into a group number
  function automatic logic [7:0] group_base(input logic [5:0] group, input logic [1:0] code);
    case (code)
      2'd0: group_base = {group[5:0], 2'b00};
      2'd1: group_base = {group[5:2], 2'b00, group[1:0]};
      2'd2: group_base = {group[5:4], 2'b00, group[3:0]};
      default: group_base = {2'b00, group[5:0]};
    endcase
  endfunction

  function automatic logic [5:0] group_of(input logic [7:0] address, input logic [1:0] code);
    case (code)
      2'd0: group_of = address[7:2];
      2'd1: group_of = {address[7:4], address[1:0]};
      2'd2: group_of = {address[7:6], address[3:0]};
      default: group_of = address[5:0];
    endcase
  endfunction

  // first-stage twiddle index of a group, doubled for the second stage
  function automatic logic [5:0] twiddle_step(input logic [5:0] group, input logic [1:0] code);
    case (code)
      2'd0: twiddle_step = 6'd0;
      2'd1: twiddle_step = {group[1:0], 4'b0000};
      2'd2: twiddle_step = {group[3:0], 2'b00};
      default: twiddle_step = group[5:0];
    endcase
  endfunction

  function automatic logic [7:0] short_span(input logic [1:0] code);
    short_span = 8'd1 << {code, 1'b0};
  endfunction

  function automatic logic fits(input logic [15:0] value, input int bits);
    logic [15:0] high;
    high = value >> (bits - 1);
    fits = (high == '0) || (high == ({16{1'b1}} >> (bits - 1)));
  endfunction

  // pass state
  logic [1:0] slot;
  logic [1:0] span_code;
  logic region;
  logic [6:0] next_group;
  logic [6:0] group_count;
  logic [3:0] stage_valid;
  logic [5:0] stage_group [4];
  logic [1:0] pass_shift;

  // word range of the pass, held inverted so that reset clears it, because
  // the kit's only flop with a preset is a scan flop
  logic exceeds_13;
  logic exceeds_14;
  logic exceeds_15;

  assign group_count = (region == 1'b0) ? 7'd64 : 7'd16;

  logic pass_end;
  logic last_pass;
  logic entering_valid;
  logic [5:0] entering_group;
  logic [1:0] entering_code;

  assign pass_end = busy && (slot == 2'd3) && (stage_valid == 4'b1000);
  assign last_pass = (span_code == 2'd0);

  always_comb begin
    entering_valid = (next_group != group_count);
    entering_group = next_group[5:0];
    entering_code = span_code;
    if (pass_end) begin
      entering_valid = !last_pass;
      entering_group = 6'd0;
      entering_code = span_code - 2'd1;
    end
  end

  // range of the words written in this pass
  logic write_cycle;
  logic written_13;
  logic written_14;
  logic written_15;
  logic all_13;
  logic all_14;
  logic all_15;
  logic [1:0] next_shift;
  logic [31:0] sum_word;
  logic [31:0] product_word;

  assign write_cycle = bank0_enable && bank0_write;

  always_comb begin
    written_13 = 1'b1;
    written_14 = 1'b1;
    written_15 = 1'b1;
    if (write_cycle) begin
      written_13 = fits(sum_word[15:0], 13) && fits(sum_word[31:16], 13)
                && fits(product_word[15:0], 13) && fits(product_word[31:16], 13);
      written_14 = fits(sum_word[15:0], 14) && fits(sum_word[31:16], 14)
                && fits(product_word[15:0], 14) && fits(product_word[31:16], 14);
      written_15 = fits(sum_word[15:0], 15) && fits(sum_word[31:16], 15)
                && fits(product_word[15:0], 15) && fits(product_word[31:16], 15);
    end
  end

  assign all_13 = !exceeds_13 && written_13;
  assign all_14 = !exceeds_14 && written_14;
  assign all_15 = !exceeds_15 && written_15;

  always_comb begin
    if (all_13) begin
      next_shift = 2'd0;
    end else if (all_14) begin
      next_shift = 2'd1;
    end else if (all_15) begin
      next_shift = 2'd2;
    end else begin
      next_shift = 2'd3;
    end
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      slot <= 2'd0;
      span_code <= 2'd0;
      region <= 1'b0;
      next_group <= 7'd0;
      stage_valid <= 4'b0000;
      pass_shift <= 2'd0;
      exponent <= 4'd0;
      exceeds_13 <= 1'b0;
      exceeds_14 <= 1'b0;
      exceeds_15 <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        slot <= 2'd0;
        span_code <= points_256 ? 2'd3 : 2'd2;
        region <= !points_256;
        next_group <= 7'd1;
        stage_valid <= 4'b0001;
        pass_shift <= first_shift;
        exponent <= {2'b00, first_shift};
        exceeds_13 <= 1'b0;
        exceeds_14 <= 1'b0;
        exceeds_15 <= 1'b0;
      end else if (busy) begin
        slot <= slot + 2'd1;
        exceeds_13 <= !all_13;
        exceeds_14 <= !all_14;
        exceeds_15 <= !all_15;
        if (slot == 2'd3) begin
          stage_valid <= {stage_valid[2:0], entering_valid};
          if (pass_end) begin
            next_group <= {6'd0, entering_valid};
          end else begin
            next_group <= next_group + {6'd0, entering_valid};
          end
        end
        if (pass_end && last_pass) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if (pass_end && !last_pass) begin
          span_code <= entering_code;
          pass_shift <= next_shift;
          exponent <= exponent + {2'b00, next_shift};
          exceeds_13 <= 1'b0;
          exceeds_14 <= 1'b0;
          exceeds_15 <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (busy && (slot == 2'd3))) begin
      stage_group[0] <= start ? 6'd0 : entering_group;
      stage_group[1] <= stage_group[0];
      stage_group[2] <= stage_group[1];
      stage_group[3] <= stage_group[2];
    end
  end

  // access for the next cycle
  // slots 0 and 1 read the group in stage 0 and slots 2 and 3 write the group
  // in stage 3, both banks in every slot. The port registers are loaded one
  // cycle ahead, so the case below runs on the slot before the one it serves.
  logic access_valid;
  logic access_write;
  logic access_high;
  logic [5:0] access_group;
  logic [1:0] access_code;
  logic access_region;
  logic [7:0] access_base;
  logic [7:0] first_address;
  logic [7:0] second_address;
  logic first_parity;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  always_comb begin
    access_valid = 1'b0;
    access_write = 1'b0;
    access_high = 1'b0;
    access_group = stage_group[0];
    access_code = span_code;
    access_region = region;
    if (start) begin
      access_valid = 1'b1;
      access_group = 6'd0;
      access_code = points_256 ? 2'd3 : 2'd2;
      access_region = !points_256;
    end else if (busy) begin
      case (slot)
        2'd3: begin
          access_valid = entering_valid;
          access_group = entering_group;
          access_code = entering_code;
        end
        2'd0: begin
          access_valid = stage_valid[0];
          access_high = 1'b1;
        end
        2'd1: begin
          access_valid = stage_valid[3];
          access_write = 1'b1;
          access_group = stage_group[3];
        end
        default: begin
          access_valid = stage_valid[3];
          access_write = 1'b1;
          access_high = 1'b1;
          access_group = stage_group[3];
        end
      endcase
    end
  end

  assign access_base = group_base(access_group, access_code);
  assign first_address = access_high ? (access_base | (short_span(access_code) << 1)) : access_base;
  assign second_address = first_address | short_span(access_code);
  assign first_parity = ^first_address;
  assign even_address = first_parity ? second_address : first_address;
  assign odd_address = first_parity ? first_address : second_address;

  // bank ports
  logic write_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_enable <= 1'b0;
      bank0_write <= 1'b0;
      bank0_address <= 8'd0;
      bank1_enable <= 1'b0;
      bank1_write <= 1'b0;
      bank1_address <= 8'd0;
      write_swap <= 1'b0;
    end else begin
      bank0_enable <= access_valid;
      bank0_write <= access_write;
      bank0_address <= {access_region, even_address[7:1]};
      bank1_enable <= access_valid;
      bank1_write <= access_write;
      bank1_address <= {access_region, odd_address[7:1]};
      write_swap <= first_parity;
    end
  end

  assign bank0_write_data = write_swap ? product_word : sum_word;
  assign bank1_write_data = write_swap ? sum_word : product_word;

  // datapath clock, stopped while the engine is idle. It stays open in
  // reset, as the lane's gates do, so that a simulation from a random start
  // leaves no flop behind a stopped gate with its random state.
  logic datapath_clk;

  ifp_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // operand selects for the butterfly issue of the next cycle
  logic [3:0] slot_select;
  logic bank_select;
  logic [6:0] twiddle_index;
  logic [1:0] butterfly_shift;
  logic stage0_parity;
  logic [1:0] first_stage_shift;
  logic [1:0] second_stage_shift;

  assign stage0_parity = ^stage_group[0];

  always_comb begin
    case (pass_shift)
      2'd0: first_stage_shift = 2'd0;
      2'd3: first_stage_shift = 2'd2;
      default: first_stage_shift = 2'd1;
    endcase
  end

  assign second_stage_shift = {1'b0, pass_shift[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= 4'b0000;
      bank_select <= 1'b0;
    end else if (start) begin
      slot_select <= 4'b0001;
    end else if (busy) begin
      slot_select <= {slot_select[2:0], slot_select[3]};
      bank_select <= (slot == 2'd3) ? stage0_parity : !stage0_parity;
    end
  end

  always_ff @(posedge datapath_clk) begin
    case (slot)
      2'd3: begin
        twiddle_index <= {1'b1, twiddle_step(stage_group[0], span_code)};
        butterfly_shift <= first_stage_shift;
      end
      2'd0: begin
        twiddle_index <= {twiddle_step(stage_group[2], span_code), 1'b0};
        butterfly_shift <= second_stage_shift;
      end
      2'd1: begin
        twiddle_index <= {twiddle_step(stage_group[2], span_code), 1'b0};
        butterfly_shift <= second_stage_shift;
      end
      default: begin
        twiddle_index <= {1'b0, twiddle_step(stage_group[0], span_code)};
        butterfly_shift <= first_stage_shift;
      end
    endcase
  end

  // operands
  logic [31:0] first_read;
  logic [31:0] second_read;
  logic [31:0] hold_sum;
  logic [31:0] hold_product;
  logic [31:0] hold_product_second;
  logic [31:0] bank_read;

  always_ff @(posedge datapath_clk) begin
    if (slot_select[2]) begin
      first_read <= stage0_parity ? bank1_read_data : bank0_read_data;
      second_read <= stage0_parity ? bank0_read_data : bank1_read_data;
    end
    if (slot_select[0]) begin
      hold_sum <= sum_word;
      hold_product <= product_word;
    end
    if (slot_select[1]) begin
      hold_product_second <= product_word;
    end
  end

  assign bank_read = bank_select ? bank1_read_data : bank0_read_data;

  logic [31:0] butterfly_first;
  logic [31:0] butterfly_second;

  assign butterfly_first = ({32{slot_select[0]}} & second_read)
                         | ({32{slot_select[1]}} & hold_sum)
                         | ({32{slot_select[2]}} & hold_product)
                         | ({32{slot_select[3]}} & first_read);
  assign butterfly_second = ({32{slot_select[0] | slot_select[3]}} & bank_read)
                          | ({32{slot_select[1]}} & sum_word)
                          | ({32{slot_select[2]}} & hold_product_second);

  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;

  ifp_twiddle_rom u_twiddle (
    .index        (twiddle_index),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  ifp_butterfly u_butterfly (
    .clk          (datapath_clk),
    .first        (butterfly_first),
    .second       (butterfly_second),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag),
    .shift        (butterfly_shift),
    .sum_word     (sum_word),
    .product_word (product_word)
  );

  // schedule checks, on the falling edge so that they see the reset of the
  // first rising edge, before which rst_n and the state can both be random
  always_ff @(negedge clk) begin
    if (rst_n) begin
      if (access_valid) begin
        no_bank_conflict: assert (first_parity != (^second_address));
      end
      if (bank0_enable || bank1_enable) begin
        ports_only_while_busy: assert (busy);
      end
      if (start) begin
        start_while_idle: assert (!busy);
      end
      // a write may only target a group that entered stage 0, whose reads are issued
      if (access_valid && access_write) begin
        write_after_read: assert (({1'b0, group_of(first_address, access_code)} < next_group)
                                  && ({1'b0, group_of(second_address, access_code)} < next_group));
      end
    end
  end

endmodule
