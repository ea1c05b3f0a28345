// One metal-programmable constant bit
// Both tie cells are always placed, side by side, and the bit is wired to
// one of them. A later revision moves the wire to the other cell by
// redrawing Metal1 and Metal2 only, so the cells are kept although one of
// them drives nothing.
module rigel_tie_pair #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *) sg13g2_tiehi u_high (
    .L_HI(high)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
