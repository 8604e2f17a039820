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

  // sums, differences and twiddle sums
  logic signed [16:0] diff_real;
  logic signed [16:0] diff_imag;

  assign diff_real = first_real - second_real;
  assign diff_imag = first_imag - second_imag;

  logic signed [16:0] sum_real_1;
  logic signed [16:0] sum_imag_1;
  logic signed [16:0] diff_real_1;
  logic signed [16:0] diff_imag_1;
  logic signed [17:0] diff_sum_1;
  logic signed [15:0] twiddle_real_1;
  logic signed [15:0] twiddle_sum_1;
  logic signed [15:0] twiddle_difference_1;
  logic [1:0] shift_1;

  // the table holds the real part within -16384 to 16384 and the imaginary
  // part within -16384 to 0, so both twiddle sums fit in 16 bits
  always_ff @(posedge clk) begin
    sum_real_1 <= first_real + second_real;
    sum_imag_1 <= first_imag + second_imag;
    diff_real_1 <= diff_real;
    diff_imag_1 <= diff_imag;
    diff_sum_1 <= 18'(diff_real) + 18'(diff_imag);
    twiddle_real_1 <= twiddle_real;
    twiddle_sum_1 <= twiddle_real + twiddle_imag;
    twiddle_difference_1 <= twiddle_imag - twiddle_real;
    shift_1 <= shift;
  end

  // rounding constants
  logic signed [17:0] sum_round;
  logic signed [31:0] product_round;

  always_comb begin
    case (shift_1)
      2'd1: begin
        sum_round = 18'sd1;
        product_round = 32'sd1 <<< 14;
      end
      2'd2: begin
        sum_round = 18'sd2;
        product_round = 32'sd1 <<< 15;
      end
      default: begin
        sum_round = 18'sd0;
        product_round = 32'sd1 <<< 13;
      end
    endcase
  end

  logic signed [15:0] sum_real_rounded;
  logic signed [15:0] sum_imag_rounded;

  assign sum_real_rounded = 16'((18'(sum_real_1) + sum_round) >>> shift_1);
  assign sum_imag_rounded = 16'((18'(sum_imag_1) + sum_round) >>> shift_1);

  // three products share (dr + di) * wr. Only the low 32 bits are formed,
  // which hold every bit that the largest shift selects.
  logic signed [31:0] shared_product;
  logic signed [31:0] product_real_full;
  logic signed [31:0] product_imag_full;

  assign shared_product = 32'(diff_sum_1) * 32'(twiddle_real_1);
  assign product_real_full = shared_product - 32'(diff_imag_1) * 32'(twiddle_sum_1) + product_round;
  assign product_imag_full = shared_product + 32'(diff_real_1) * 32'(twiddle_difference_1) + product_round;

  logic [17:0] product_real_2;
  logic [17:0] product_imag_2;
  logic [15:0] sum_real_2;
  logic [15:0] sum_imag_2;
  logic [1:0] shift_2;

  always_ff @(posedge clk) begin
    product_real_2 <= product_real_full[31:14];
    product_imag_2 <= product_imag_full[31:14];
    sum_real_2 <= sum_real_rounded;
    sum_imag_2 <= sum_imag_rounded;
    shift_2 <= shift_1;
  end

  // scaled product
  logic [15:0] product_real;
  logic [15:0] product_imag;

  always_comb begin
    case (shift_2)
      2'd1: begin
        product_real = product_real_2[16:1];
        product_imag = product_imag_2[16:1];
      end
      2'd2: begin
        product_real = product_real_2[17:2];
        product_imag = product_imag_2[17:2];
      end
      default: begin
        product_real = product_real_2[15:0];
        product_imag = product_imag_2[15:0];
      end
    endcase
  end

  // delay to the engine's five-cycle schedule
  logic [31:0] sum_word_3;
  logic [31:0] product_word_3;
  logic [31:0] sum_word_4;
  logic [31:0] product_word_4;

  always_ff @(posedge clk) begin
    sum_word_3 <= {sum_imag_2, sum_real_2};
    product_word_3 <= {product_imag, product_real};
    sum_word_4 <= sum_word_3;
    product_word_4 <= product_word_3;
    sum_word <= sum_word_4;
    product_word <= product_word_4;
  end

endmodule
