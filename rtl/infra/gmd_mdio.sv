// MDIO master, clause 22

module gmd_mdio #(
  parameter int MDC_HALF_CYCLES = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic read,
  input  logic [4:0] phy_address,
  input  logic [4:0] register_address,
  input  logic [15:0] write_data,
  output logic busy,
  output logic [15:0] read_data,

  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in
);

  logic mdio_now;

  gmd_sync mdio_sync (.clk(clk), .rst(1'b0), .d(mdio_in), .q(mdio_now));

  // Each bit is a low half then a high half of MDC. The output bit moves at
  // the start of the low half, and read data is sampled as MDC rises, which
  // leaves the PHY up to 300 ns from the previous rising edge.
  logic [63:0] out_bits;
  logic [63:0] drive_bits;
  logic [6:0] bits_left;
  logic [$clog2(MDC_HALF_CYCLES)-1:0] half_count;
  logic high_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
      bits_left <= '0;
      half_count <= '0;
      high_half <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      mdc <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        bits_left <= 7'd64;
        half_count <= '0;
        high_half <= 1'b1;
        out_bits <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                     read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        drive_bits <= {46'h3FFF_FFFF_FFFF, read ? 18'h0 : 18'h3FFFF};
      end
    end else if (half_count != $bits(half_count)'(MDC_HALF_CYCLES - 1)) begin
      half_count <= half_count + 1'b1;
    end else begin
      half_count <= '0;
      high_half <= !high_half;
      if (high_half) begin
        // Start the next bit, or finish
        mdc <= 1'b0;
        if (bits_left == '0) begin
          busy <= 1'b0;
          mdio_oe <= 1'b0;
        end else begin
          mdio_out <= out_bits[63];
          mdio_oe <= drive_bits[63];
          out_bits <= {out_bits[62:0], 1'b1};
          drive_bits <= {drive_bits[62:0], 1'b0};
          bits_left <= bits_left - 1'b1;
        end
      end else begin
        // Raise MDC, sampling the last sixteen bits of a read
        mdc <= 1'b1;
        if (bits_left < 7'd16) read_data <= {read_data[14:0], mdio_now};
      end
    end
  end

endmodule
