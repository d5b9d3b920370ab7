// Tie-low cell of the kit, for simulations of the RTL

module TIELOx1_ASAP7_75t_L (
  output wire L
);

  assign L = 1'b0;

endmodule
