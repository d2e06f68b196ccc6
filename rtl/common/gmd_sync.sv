// Two-flop synchronizer

module gmd_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep the stages out of any optimization, first stage sampling the
  // foreign clock. A vector is safe only when at most one bit moves at a
  // time (Gray code) or the source holds it still until a separate flag has
  // crossed.
  (* ASYNC_REG = "TRUE", keep *) logic [STAGES-1:0][WIDTH-1:0] stage;

  // Power up at the reset value, as the device's flip-flops do
  initial
    for (int i = 0; i < STAGES; i++) stage[i] = WIDTH'(RESET_VALUE);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) stage[i] <= WIDTH'(RESET_VALUE);
    end else begin
      stage[0] <= d;
      for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
