// SRAM pin interface

module gmd_sram_phy
  import gmd_pkg::*;
#(
  parameter int SRAM_READ_LATENCY = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      sram_clock,

  // Fabric side
  input  logic                      cmd_valid,
  input  logic                      cmd_write,
  input  logic [SRAM_ADDR_BITS-1:0] cmd_address,
  input  logic [SRAM_DATA_BITS-1:0] cmd_data,
  output logic                      read_valid,
  output logic [SRAM_DATA_BITS-1:0] read_data,

  // Pins
  output logic                      sram_clk,
  output logic [SRAM_ADDR_BITS-1:0] sram_a,
  inout  wire  [SRAM_DATA_BITS-1:0] sram_dq,
  output logic                      sram_we_n,
  output logic                      sram_adv_ld_n,
  output logic                      sram_cen_n,
  output logic                      sram_oe_n,
  output logic                      sram_ce1_n,
  output logic [7:0]                sram_bw_n,
  output logic                      sram_ce2,
  output logic                      sram_ce3_n,
  output logic                      sram_zz,
  output logic                      sram_mode
);

  // The capture edge and the I/O cell registers fix this figure.
  if (SRAM_READ_LATENCY != 6) begin : g_latency_check
    $error("gmd_sram_phy: the pin timing gives a read latency of exactly 6 cycles");
  end

  // I/O timing budget in *Specification*, section I/O timing, SRAM

  // Forward the clock
  ODDRX1F clock_out (.SCLK(sram_clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

  // Register address and control in the I/O cells
  logic select_n;
  logic write_n;

  assign select_n = rst || !cmd_valid;
  assign write_n = !(cmd_valid && cmd_write);

  for (genvar i = 0; i < SRAM_ADDR_BITS; i++) begin : g_address
    ODDRX1F address_out (.SCLK(clk), .RST(1'b0), .D0(cmd_address[i]), .D1(cmd_address[i]), .Q(sram_a[i]));
  end

  ODDRX1F select_out (.SCLK(clk), .RST(1'b0), .D0(select_n), .D1(select_n), .Q(sram_ce1_n));
  ODDRX1F write_out (.SCLK(clk), .RST(1'b0), .D0(write_n), .D1(write_n), .Q(sram_we_n));

  // Byte writes are always whole beats, and the remaining controls are static.
  assign sram_bw_n = '0;
  assign sram_adv_ld_n = 1'b0;
  assign sram_cen_n = 1'b0;
  assign sram_oe_n = 1'b0;
  assign sram_ce2 = 1'b1;
  assign sram_ce3_n = 1'b0;
  assign sram_zz = 1'b0;
  assign sram_mode = 1'b0;

  // Delay write data by two cycles
  logic [1:0]                write_delay;
  logic [SRAM_DATA_BITS-1:0] data_delay [2];

  always_ff @(posedge clk) begin
    if (rst)
      write_delay <= '0;
    else
      write_delay <= {write_delay[0], cmd_valid && cmd_write};
    data_delay[0] <= cmd_data;
    data_delay[1] <= data_delay[0];
  end

  // Drive DQ from the I/O cells
  //
  // Each pin has its own tristate register, marked syn_useioff so that
  // nextpnr places it in the pin's I/O logic beside the ODDRX1F and IDDRX1F.
  // The three must share clock and reset to be packed together, and the DDR
  // registers have none, so the tristate register has no reset either. It
  // starts released at configuration and follows write_delay, which is
  // reset. The buffer is instantiated, because a behavioural tristate leaves
  // an inverter between the register and the pad, which keeps the register
  // out of the I/O logic.
  logic [SRAM_DATA_BITS-1:0] dq_out;
  logic [SRAM_DATA_BITS-1:0] dq_pad;
  logic [SRAM_DATA_BITS-1:0] dq_in;

  for (genvar i = 0; i < SRAM_DATA_BITS; i++) begin : g_data
    ODDRX1F data_out (.SCLK(clk), .RST(1'b0), .D0(data_delay[1][i]), .D1(data_delay[1][i]), .Q(dq_out[i]));
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff *) logic tristate_copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
      tristate_copy <= !write_delay[1];

    BB data_pad (.I(dq_out[i]), .T(tristate_copy), .O(dq_pad[i]), .B(sram_dq[i]));

    // Capture on the rising edge, the Q0 output
    /* verilator lint_off PINCONNECTEMPTY */
    IDDRX1F data_in (.D(dq_pad[i]), .SCLK(clk), .RST(1'b0), .Q0(dq_in[i]), .Q1());
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Match the read pipeline
  //
  // Edge 1 launches the command, edge 4 samples DQ, the IDDRX1F presents it
  // after edge 5 and the fabric register after edge 6.
  logic [5:0] read_delay;

  always_ff @(posedge clk) begin
    if (rst)
      read_delay <= '0;
    else
      read_delay <= {read_delay[4:0], cmd_valid && !cmd_write};
    read_data <= dq_in;
  end

  assign read_valid = read_delay[5];

endmodule
