// Shard table

module gmd_shard_table
  import gmd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        write,
  input  logic [SHARD_TABLE_BITS-1:0] write_index,
  input  logic [1:0]                  write_data,

  input  logic [SHARD_TABLE_BITS-1:0] read_index,
  output logic [1:0]                  read_data,

  output logic                        sweep_busy
);

  localparam int ENTRIES = 1 << SHARD_TABLE_BITS;

  logic [1:0] table_memory [ENTRIES];

  // Reset every entry to the low bits of its index
  //
  // rst is the power-up reset alone, so the host's entries survive a
  // state-domain reset. A host write takes the port for its cycle and the
  // sweep waits. A host write to an entry that the sweep has not reached yet
  // is overwritten, so the table must be loaded after the power-up sweep.
  logic [SHARD_TABLE_BITS:0] sweep_index;

  assign sweep_busy = !sweep_index[SHARD_TABLE_BITS];

  always_ff @(posedge clk) begin
    if (rst)
      sweep_index <= '0;
    else if (sweep_busy && !write)
      sweep_index <= sweep_index + 1'b1;
  end

  logic                        port_write;
  logic [SHARD_TABLE_BITS-1:0] port_index;
  logic [1:0]                  port_data;

  always_comb begin
    port_write = write || (sweep_busy && !rst);
    port_index = write ? write_index : sweep_index[SHARD_TABLE_BITS-1:0];
    port_data = write ? write_data : sweep_index[1:0];
  end

  // Register the EBR output again in fabric, away from its clock-to-output
  logic [1:0] memory_data;

  always_ff @(posedge clk) begin
    if (port_write)
      table_memory[port_index] <= port_data;
    memory_data <= table_memory[read_index];
    read_data <= memory_data;
  end

endmodule
