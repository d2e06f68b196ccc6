// Generic cells left in the netlist

// Tristate buffer that synth_ecp5 leaves for nextpnr to place in the I/O cell
module \$_TBUF_ (A, E, Y);
  input A, E;
  output Y;

  assign Y = E ? A : 1'bz;
endmodule
