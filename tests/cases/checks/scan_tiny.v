module scan_tiny (
  input        core_clk,
  input        core_rst_n,
  input        scan_en,
  input        test_mode,
  input  [3:0] d,
  output [3:0] q,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire clk_root;
  wire clk_west;
  wire clk_east;
  wire clk_deep;
  wire chain0_a;
  wire chain0_b;
  wire chain0_c;
  wire chain1_a;
  wire chain1_a_n;
  wire chain1_b;
  wire chain1_c;
  wire select;

  sg13g2_buf_4 u_clk_root (.A(core_clk), .X(clk_root));
  sg13g2_buf_2 u_clk_west (.A(clk_root), .X(clk_west));
  sg13g2_buf_2 u_clk_east (.A(clk_root), .X(clk_east));
  sg13g2_buf_1 u_clk_deep (.A(clk_east), .X(clk_deep));

  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(clk_west), .D(d[0]), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_a));
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(clk_west), .D(d[1]), .RESET_B(core_rst_n), .SCD(chain0_a), .SCE(scan_en), .Q(chain0_b));
  sg13g2_sdfrbpq_1 u_chain0_2 (.CLK(clk_deep), .D(chain0_a), .RESET_B(core_rst_n), .SCD(chain0_b), .SCE(scan_en), .Q(chain0_c));
  sg13g2_buf_1 u_scan_out0 (.A(chain0_c), .X(scan_out[0]));

  sg13g2_sdfrbp_1 u_chain1_0 (.CLK(clk_east), .D(d[2]), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_a), .Q_N(chain1_a_n));
  sg13g2_inv_1 u_chain1_invert (.A(chain1_a_n), .Y(chain1_b));
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(clk_deep), .D(d[3]), .RESET_B(core_rst_n), .SCD(chain1_b), .SCE(scan_en), .Q(chain1_c));
  sg13g2_buf_1 u_scan_out1 (.A(chain1_c), .X(scan_out[1]));

  sg13g2_mux4_1 u_select (.A0(chain0_a), .A1(chain0_b), .A2(chain0_c), .A3(chain1_a), .S0(d[0]), .S1(test_mode), .X(select));
  sg13g2_buf_1 u_q0 (.A(chain1_a), .X(q[0]));
  sg13g2_buf_1 u_q1 (.A(chain0_b), .X(q[1]));
  sg13g2_buf_1 u_q2 (.A(select), .X(q[2]));
  sg13g2_buf_1 u_q3 (.A(chain1_c), .X(q[3]));

endmodule
