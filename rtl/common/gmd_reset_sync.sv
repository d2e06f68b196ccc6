// Reset synchronizer

module gmd_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Assert at once, release on the local clock. Only the release crosses,
  // and it is a single bit through the flop chain.
  (* ASYNC_REG = "TRUE", keep *) logic [STAGES-1:0] chain;

  // Power up in reset
  initial chain = '1;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst_out = chain[STAGES-1];

endmodule
