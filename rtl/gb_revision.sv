module gb_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  // each bit has a tie cell of either level beside it and takes one of them, so that a metal change can set the
  // bit by moving its connection to the other
  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI(high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
