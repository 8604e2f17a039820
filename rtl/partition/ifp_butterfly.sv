module ifp_butterfly (
  input  logic clk,
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [15:0] twiddle_real,
  input  logic [15:0] twiddle_imag,
  input  logic [1:0] shift,
  output logic [31:0] sum_word,
  output logic [31:0] product_word
);

  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic signed [15:0] second_real;
  logic signed [15:0] second_imag;

  assign first_real = first[15:0];
  assign first_imag = first[31:16];
  assign second_real = second[15:0];
  assign second_imag = second[31:16];

  // sum and difference
  logic signed [16:0] sum_real_1;
  logic signed [16:0] sum_imag_1;
  logic signed [16:0] diff_real_1;
  logic signed [16:0] diff_imag_1;
  logic signed [15:0] twiddle_real_1;
  logic signed [15:0] twiddle_imag_1;
  logic [1:0] shift_1;

  always_ff @(posedge clk) begin
    sum_real_1 <= first_real + second_real;
    sum_imag_1 <= first_imag + second_imag;
    diff_real_1 <= first_real - second_real;
    diff_imag_1 <= first_imag - second_imag;
    twiddle_real_1 <= twiddle_real;
    twiddle_imag_1 <= twiddle_imag;
    shift_1 <= shift;
  end

  // rounded sum
  logic signed [17:0] sum_round;
  logic signed [17:0] sum_real_rounded;
  logic signed [17:0] sum_imag_rounded;

  always_comb begin
    case (shift_1)
      2'd1: sum_round = 18'sd1;
      2'd2: sum_round = 18'sd2;
      default: sum_round = 18'sd0;
    endcase
  end

  assign sum_real_rounded = (sum_real_1 + sum_round) >>> shift_1;
  assign sum_imag_rounded = (sum_imag_1 + sum_round) >>> shift_1;

  // products as partial-product rows, reduced to carry-save form in this stage
  // because a ripple product adder does not fit the cycle. The twiddle is
  // offset to unsigned (u = w + 16384) and subtraction is the inverted operand
  // plus one. Each signed row has its top bit inverted, and the corrections,
  // the rounding constant 2^(13+s) and the ones of the inversions sum into
  // one constant row. Everything is modulo 2^35.
  function automatic logic [34:0] signed_row(input logic [16:0] value, input logic select, input int position);
    signed_row = 35'({~(select & value[16]), {16{select}} & value[15:0]}) << position;
  endfunction

  function automatic logic [34:0] row_constant(input logic [1:0] stage_shift, input longint negations);
    longint value;
    value = (longint'(1) << (13 + longint'(stage_shift))) + (negations << 14)
          - (longint'(1) << 16) * ((longint'(1) << 16) - 1)
          - (longint'(1) << 16) * ((longint'(1) << 15) - 1)
          - (longint'(1) << 31);
    row_constant = value[34:0];
  endfunction

  logic [15:0] offset_real;
  logic [15:0] offset_imag;

  assign offset_real = twiddle_real_1 + 16'h4000;
  assign offset_imag = twiddle_imag_1 + 16'h4000;

  logic [34:0][34:0] real_rows;
  logic [33:0][34:0] imag_rows;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      real_rows[bit_index] = signed_row(diff_real_1, offset_real[bit_index], bit_index);
      imag_rows[bit_index] = signed_row(diff_imag_1, offset_real[bit_index], bit_index);
    end
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      real_rows[16 + bit_index] = signed_row(~diff_imag_1, offset_imag[bit_index], bit_index);
      imag_rows[16 + bit_index] = signed_row(diff_real_1, offset_imag[bit_index], bit_index);
    end
    real_rows[31] = signed_row(~diff_real_1, 1'b1, 14);
    real_rows[32] = signed_row(diff_imag_1, 1'b1, 14);
    real_rows[33] = {20'd0, offset_imag[14:0]};
    real_rows[34] = row_constant(shift_1, 1);
    imag_rows[31] = signed_row(~diff_real_1, 1'b1, 14);
    imag_rows[32] = signed_row(~diff_imag_1, 1'b1, 14);
    imag_rows[33] = row_constant(shift_1, 2);
  end

  logic [34:0] real_save;
  logic [34:0] real_carry;
  logic [34:0] imag_save;
  logic [34:0] imag_carry;

  ifp_fft_csa_tree #(
    .TERMS (35),
    .WIDTH (35)
  ) u_real_tree (
    .terms (real_rows),
    .save  (real_save),
    .carry (real_carry)
  );

  ifp_fft_csa_tree #(
    .TERMS (34),
    .WIDTH (35)
  ) u_imag_tree (
    .terms (imag_rows),
    .save  (imag_save),
    .carry (imag_carry)
  );

  logic [34:0] real_save_2;
  logic [34:0] real_carry_2;
  logic [34:0] imag_save_2;
  logic [34:0] imag_carry_2;
  logic [15:0] sum_real_2;
  logic [15:0] sum_imag_2;
  logic [1:0] shift_2;

  always_ff @(posedge clk) begin
    real_save_2 <= real_save;
    real_carry_2 <= real_carry;
    imag_save_2 <= imag_save;
    imag_carry_2 <= imag_carry;
    sum_real_2 <= sum_real_rounded[15:0];
    sum_imag_2 <= sum_imag_rounded[15:0];
    shift_2 <= shift_1;
  end

  // bits below 13 only give a carry
  logic [13:0] real_low;
  logic [13:0] imag_low;

  assign real_low = {1'b0, real_save_2[12:0]} + {1'b0, real_carry_2[12:0]};
  assign imag_low = {1'b0, imag_save_2[12:0]} + {1'b0, imag_carry_2[12:0]};

  logic [21:0] real_save_3;
  logic [21:0] real_carry_3;
  logic [21:0] imag_save_3;
  logic [21:0] imag_carry_3;
  logic real_low_carry_3;
  logic imag_low_carry_3;
  logic [15:0] sum_real_3;
  logic [15:0] sum_imag_3;
  logic [1:0] shift_3;

  always_ff @(posedge clk) begin
    real_save_3 <= real_save_2[34:13];
    real_carry_3 <= real_carry_2[34:13];
    imag_save_3 <= imag_save_2[34:13];
    imag_carry_3 <= imag_carry_2[34:13];
    real_low_carry_3 <= real_low[13];
    imag_low_carry_3 <= imag_low[13];
    sum_real_3 <= sum_real_2;
    sum_imag_3 <= sum_imag_2;
    shift_3 <= shift_2;
  end

  // carry-propagate add of bits 13 up, split over two stages
  logic [11:0] real_middle;
  logic [11:0] imag_middle;

  assign real_middle = {1'b0, real_save_3[10:0]} + {1'b0, real_carry_3[10:0]} + {11'd0, real_low_carry_3};
  assign imag_middle = {1'b0, imag_save_3[10:0]} + {1'b0, imag_carry_3[10:0]} + {11'd0, imag_low_carry_3};

  logic [10:0] real_middle_4;
  logic [10:0] imag_middle_4;
  logic [10:0] real_save_4;
  logic [10:0] real_carry_4;
  logic [10:0] imag_save_4;
  logic [10:0] imag_carry_4;
  logic real_middle_carry_4;
  logic imag_middle_carry_4;
  logic [15:0] sum_real_4;
  logic [15:0] sum_imag_4;
  logic [1:0] shift_4;

  always_ff @(posedge clk) begin
    real_middle_4 <= real_middle[10:0];
    imag_middle_4 <= imag_middle[10:0];
    real_middle_carry_4 <= real_middle[11];
    imag_middle_carry_4 <= imag_middle[11];
    real_save_4 <= real_save_3[21:11];
    real_carry_4 <= real_carry_3[21:11];
    imag_save_4 <= imag_save_3[21:11];
    imag_carry_4 <= imag_carry_3[21:11];
    sum_real_4 <= sum_real_3;
    sum_imag_4 <= sum_imag_3;
    shift_4 <= shift_3;
  end

  // rounded product is bits 14+s and up of the sum, the constant already added
  logic [10:0] real_upper;
  logic [10:0] imag_upper;
  logic [21:0] real_scaled;
  logic [21:0] imag_scaled;
  logic [15:0] product_real;
  logic [15:0] product_imag;

  assign real_upper = real_save_4 + real_carry_4 + {10'd0, real_middle_carry_4};
  assign imag_upper = imag_save_4 + imag_carry_4 + {10'd0, imag_middle_carry_4};
  assign real_scaled = {real_upper, real_middle_4};
  assign imag_scaled = {imag_upper, imag_middle_4};

  always_comb begin
    case (shift_4)
      2'd1: begin
        product_real = real_scaled[17:2];
        product_imag = imag_scaled[17:2];
      end
      2'd2: begin
        product_real = real_scaled[18:3];
        product_imag = imag_scaled[18:3];
      end
      default: begin
        product_real = real_scaled[16:1];
        product_imag = imag_scaled[16:1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sum_word <= {sum_imag_4, sum_real_4};
    product_word <= {product_imag, product_real};
  end

endmodule
