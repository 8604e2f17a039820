module ifp_fft_csa_tree #(
  parameter int TERMS = 35,
  parameter int WIDTH = 35
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0] save,
  output logic [WIDTH-1:0] carry
);

  function automatic int terms_after(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = TERMS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + (count % 3);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] work [LEVELS+1][TERMS];

  for (genvar index = 0; index < TERMS; index++) begin : g_input
    assign work[0][index] = terms[index];
  end

  // each level replaces every three terms by their save and carry vectors
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = terms_after(level);
    localparam int ADDERS = COUNT / 3;
    localparam int NEXT = terms_after(level + 1);

    for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = work[level][3 * adder];
      assign b = work[level][3 * adder + 1];
      assign c = work[level][3 * adder + 2];
      assign work[level + 1][2 * adder] = a ^ b ^ c;
      assign work[level + 1][2 * adder + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign work[level + 1][2 * ADDERS + rest] = work[level][3 * ADDERS + rest];
    end

    for (genvar unused = NEXT; unused < TERMS; unused++) begin : g_unused
      assign work[level + 1][unused] = '0;
    end
  end

  assign save = work[LEVELS][0];
  assign carry = work[LEVELS][1];

endmodule
