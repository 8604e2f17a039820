module ifp_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell of its own, both kept, so that
  // a metal change alone can move the bit to the other one.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
