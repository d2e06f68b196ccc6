// Gap-timer transfers seen at the timer's ports

package engine_tap;
  logic        push_taken;
  logic [18:0] push_slot;
  logic        expiry_taken;
  logic [18:0] expiry_slot;
endpackage

// Bound to gmd_gap_timer, so the testbench follows expiries and pushes
// without naming anything inside the engine
module timer_tap
  import gmd_pkg::*;
(
  input logic                 push_valid,
  input logic                 push_ready,
  input logic [SLOT_BITS-1:0] push_slot,
  input logic                 expired_valid,
  input logic                 expired_ready,
  input logic [SLOT_BITS-1:0] expired_slot
);

  always_comb begin
    engine_tap::push_taken = push_valid && push_ready;
    engine_tap::push_slot = push_slot;
    engine_tap::expiry_taken = expired_valid && expired_ready;
    engine_tap::expiry_slot = expired_slot;
  end

endmodule
