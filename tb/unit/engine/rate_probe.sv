// Engine rate probe

module engine_rate_probe (
  input logic       clk,
  input logic       rst,
  input logic       sweep_busy,
  input logic       in_valid,
  input logic       in_ready,
  input logic       room,
  input logic       expired_valid,
  input logic       deciding,
  input logic       act_blocked,
  input logic       squash,
  input logic       issue_wait,
  input logic       issue_active,
  input logic       output_full,
  input logic       out_valid,
  input logic       out_ready
);

  longint cycles;
  longint offered;
  longint accepts;
  longint first_accept;
  longint last_accept;
  longint held_ring;
  longint held_expiry;
  longint sequencer_busy;
  longint waiting_room;
  longint further_probes;
  longint issue_waits;
  longint full_cycles;
  longint output_blocked;

  initial begin
    cycles = 0;
    offered = 0;
    accepts = 0;
    first_accept = -1;
    last_accept = -1;
    held_ring = 0;
    held_expiry = 0;
    sequencer_busy = 0;
    waiting_room = 0;
    further_probes = 0;
    issue_waits = 0;
    full_cycles = 0;
    output_blocked = 0;
  end

  // Count after the table sweep
  always @(posedge clk) begin
    if (!rst && !sweep_busy) begin
      cycles++;
      if (in_valid)
        offered++;
      if (in_valid && in_ready) begin
        accepts++;
        if (first_accept < 0)
          first_accept = cycles;
        last_accept = cycles;
      end
      if (in_valid && !in_ready && !room)
        held_ring++;
      if (in_valid && !in_ready && room && expired_valid)
        held_expiry++;
      if (deciding)
        sequencer_busy++;
      if (act_blocked)
        waiting_room++;
      if (squash)
        further_probes++;
      if (issue_active && issue_wait)
        issue_waits++;
      if (output_full)
        full_cycles++;
      if (out_valid && !out_ready)
        output_blocked++;
    end
  end

  // Print the figures in a fixed form for rates.sh
  final begin
    longint span;
    span = (accepts > 1) ? last_accept - first_accept : 0;
    $display("probe: cycles %0d", cycles);
    $display("probe: record offered on %0d cycles, %0d accepted", offered, accepts);
    $display("probe: accepts span %0d cycles, %0.2f cycles per accept", span,
             (accepts > 1) ? real'(span) / real'(accepts - 1) : 0.0);
    $display("probe: held %0d cycles, %0.2f%% of the cycles offered", offered - accepts,
             (offered > 0) ? 100.0 * real'(offered - accepts) / real'(offered) : 0.0);
    $display("probe: held by ring room %0d cycles", held_ring);
    $display("probe: held by gap-timer expiries %0d cycles", held_expiry);
    $display("probe: sequencer busy %0d cycles, %0.2f per accept", sequencer_busy,
             (accepts > 0) ? real'(sequencer_busy) / real'(accepts) : 0.0);
    $display("probe: act step waiting for shard-queue room %0d cycles", waiting_room);
    $display("probe: further probes %0d", further_probes);
    $display("probe: issue waiting on an undecided slot %0d cycles", issue_waits);
    $display("probe: output queue full %0d cycles", full_cycles);
    $display("probe: formatter not ready %0d cycles", output_blocked);
  end

endmodule

bind gmd_engine engine_rate_probe rate_probe (
  .clk           (clk),
  .rst           (rst),
  .sweep_busy    (sweep_busy),
  .in_valid      (in_valid),
  .in_ready      (in_ready),
  .room          (room),
  .expired_valid (expired_valid),
  .deciding      (decide_state != DECIDE_IDLE),
  .act_blocked   (decide_state == DECIDE_ACT && !room_ok),
  .squash        (squash),
  .issue_wait    (issue_wait),
  .issue_active  (issue_state == ISSUE_ACT),
  .output_full   (output_full),
  .out_valid     (out_valid),
  .out_ready     (out_ready)
);
