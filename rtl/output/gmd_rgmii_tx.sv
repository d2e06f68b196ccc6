// RGMII transmit pins

module gmd_rgmii_tx (
  input  logic       clk,
  input  logic [7:0] data,
  input  logic       enable,
  input  logic       error,

  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // Forward the clock edge-aligned with the data. The PHY adds its own
  // transmit delay (RGMII-ID), so no fabric or DELAYG shift is applied.
  ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  // Send TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge
  ODDRX1F control_out (.SCLK(clk), .RST(1'b0), .D0(enable), .D1(enable ^ error), .Q(tx_ctl));

  // Send the low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : data_out
    ODDRX1F nibble_out (.SCLK(clk), .RST(1'b0), .D0(data[i]), .D1(data[i + 4]), .Q(txd[i]));
  end

endmodule
