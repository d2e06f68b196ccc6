// Idle RGMII transmit pins

module gmd_rgmii_tx_idle (
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // Hold the line PHYs' transmit pins low. With no TXC edge and TX_CTL low
  // the PHY never sees a frame start.
  assign txc = 1'b0;
  assign tx_ctl = 1'b0;
  assign txd = '0;

endmodule
