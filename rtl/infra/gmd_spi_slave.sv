// SPI slave, mode 0, oversampled

module gmd_spi_slave (
  input  logic clk,
  input  logic rst,

  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic spi_miso_oe,

  output logic bus_write,
  output logic bus_read,
  output logic [14:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic bus_read_valid,
  input  logic [31:0] bus_read_data
);

  // Sample the pins on reg_clk
  logic sclk_now;
  logic cs_n_now;
  logic mosi_now;
  logic sclk_last;
  logic rising;

  gmd_sync #(.WIDTH(3), .RESET_VALUE(3'b010)) pin_sync (
    .clk(clk), .rst(1'b0),
    .d({spi_sclk, spi_cs_n, spi_mosi}),
    .q({sclk_now, cs_n_now, mosi_now})
  );

  always_ff @(posedge clk) sclk_last <= sclk_now;

  assign rising = sclk_now && !sclk_last && !cs_n_now;

  // Shift the command and data in and the read data out. MISO moves just
  // after each detected rising edge, which puts the change after the falling
  // edge once the two-flop latency is counted.
  logic [5:0] bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic is_read;

  always_ff @(posedge clk) begin
    bus_write <= 1'b0;
    bus_read <= 1'b0;

    if (rst || cs_n_now) begin
      bit_count <= '0;
      spi_miso <= 1'b0;
      is_read <= 1'b0;
    end else begin
      if (bus_read_valid) shift_out <= bus_read_data;

      if (rising) begin
        shift_in <= {shift_in[29:0], mosi_now};
        if (bit_count != 6'd63) bit_count <= bit_count + 1'b1;

        // Decode the command on its sixteenth bit
        if (bit_count == 6'd15) begin
          is_read <= shift_in[14];
          bus_address <= {shift_in[13:0], mosi_now};
          bus_read <= shift_in[14];
        end

        // Write on the last data bit
        if (bit_count == 6'd47 && !is_read) begin
          bus_write <= 1'b1;
          bus_write_data <= {shift_in[30:0], mosi_now};
        end

        // Drive the read data after the eight turnaround bits
        if (is_read && bit_count >= 6'd23 && bit_count <= 6'd54) begin
          spi_miso <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
        end else begin
          spi_miso <= 1'b0;
        end
      end
    end
  end

  assign spi_miso_oe = !cs_n_now;

endmodule
