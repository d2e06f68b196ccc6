// Counter banks for out-of-context timing

module ooc_state_bank
  import gmd_config_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [STATE_COUNTERS-1:0] increment,
  input  logic [STATE_COUNTERS-1:0][31:0] amount,
  input  logic snapshot_request,
  output logic snapshot_acknowledge,
  input  logic [7:0] read_index,
  output logic [31:0] read_data
);

  gmd_counter_bank #(
    .COUNT(STATE_COUNTERS), .WIDE_MASK(STATE_WIDE_MASK), .GAUGE_MASK(STATE_GAUGE_MASK)
  ) bank (.*);

endmodule

module ooc_rx_bank
  import gmd_config_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [RX_COUNTERS-1:0] increment,
  input  logic snapshot_request,
  output logic snapshot_acknowledge,
  input  logic [7:0] read_index,
  output logic [31:0] read_data
);

  gmd_counter_bank #(.COUNT(RX_COUNTERS)) bank (.amount('0), .*);

endmodule
