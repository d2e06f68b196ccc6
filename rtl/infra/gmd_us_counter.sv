// State-domain microsecond count

module gmd_us_counter #(
  parameter int CYCLES_PER_US = 90
) (
  input  logic clk,
  input  logic rst,
  output logic [31:0] us_count,
  output logic us_tick
);

  logic [$clog2(CYCLES_PER_US)-1:0] prescale;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      us_count <= '0;
      us_tick <= 1'b0;
    end else begin
      us_tick <= 1'b0;
      if (prescale == $bits(prescale)'(CYCLES_PER_US - 1)) begin
        prescale <= '0;
        us_count <= us_count + 1'b1;
        us_tick <= 1'b1;
      end else begin
        prescale <= prescale + 1'b1;
      end
    end
  end

endmodule
