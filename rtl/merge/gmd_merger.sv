// Four-way timestamp merger

module gmd_merger
  import gmd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [LINES-1:0]  head_valid,
  input  record_t           head [LINES],
  input  logic [38:0]       head_stamp [LINES],
  output logic [LINES-1:0]  head_pop,

  output logic              out_valid,
  input  logic              out_ready,
  output record_t           out_record,

  input  logic [63:0]       local_time_ns,
  input  logic              local_time_valid,
  input  logic [31:0]       us_count,
  input  logic [31:0]       merge_window_us,
  input  logic [31:0]       watermark_timeout_us,

  output logic [LINES-1:0]  count_in,
  output logic [LINES-1:0]  count_dup,
  output logic [LINES-1:0]  count_heartbeat,
  output logic [LINES-1:0]  count_late
);

  localparam int KEY_BITS = 64 + 32 + 8;
  localparam int SETTLE_CYCLES = 3;

  typedef logic [KEY_BITS-1:0] key_t;

  function automatic key_t record_key(record_t record);
    return {record.timestamp, record.packet_seq, record.msg_index};
  endfunction

  function automatic logic is_heartbeat(record_t record);
    return record.kind == KIND_HEARTBEAT;
  endfunction

  // Configuration
  //
  // W in nanoseconds is W * 1024 - W * 16 - W * 8, to avoid a multiplier.
  logic [63:0] window_ns;
  logic [31:0] timeout_limit_us;
  logic [63:0] window_floor;
  logic        window_floor_valid;
  logic [64:0] window_difference;

  assign window_difference = {1'b0, local_time_ns} - {1'b0, window_ns};

  always_ff @(posedge clk) begin
    window_ns <= (64'(merge_window_us) << 10) - (64'(merge_window_us) << 4) - (64'(merge_window_us) << 3);
    timeout_limit_us <= (watermark_timeout_us < merge_window_us) ? merge_window_us : watermark_timeout_us;

    // Hold L - W at zero while local time is below W
    window_floor <= window_difference[64] ? 64'd0 : window_difference[63:0];
    window_floor_valid <= local_time_valid && !rst;
  end

  // Merge state
  logic [63:0]         last_time [LINES];
  key_t                last_key [LINES];
  logic [LINES-1:0]    last_key_valid;
  logic [63:0]         released;

  // State-domain time as {us_count, cycle within the microsecond}
  //
  // The reorder buffers derive the cycle the same way from the same count,
  // so a head stamp and this time differ by exactly the cycles elapsed. The
  // microsecond counter shares rst, so the cycle is preset to 127 and reads
  // 0 in the first cycle after reset, in step with the counter's prescaler.
  logic [31:0]         us_previous;
  logic [6:0]          phase;
  logic [6:0]          phase_now;

  assign phase_now = (us_count != us_previous) ? 7'd0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    us_previous <= us_count;
    phase <= phase_now;
    if (rst)
      phase <= 7'h7F;
  end

  // Stage 1, snapshot the head keys and the age of each head's packet
  logic [LINES-1:0]    snapshot_valid;
  logic [LINES-1:0]    snapshot_heartbeat;
  key_t                snapshot_key [LINES];
  logic [31:0]         age_us [LINES];
  logic [7:0]          age_phase [LINES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      snapshot_key[i] <= record_key(head[i]);
      snapshot_heartbeat[i] <= is_heartbeat(head[i]);
      age_us[i] <= us_count - head_stamp[i][38:7];
      age_phase[i] <= {1'b0, phase_now} - {1'b0, head_stamp[i][6:0]};
    end
    snapshot_valid <= rst ? '0 : head_valid;
  end

  // Stage 2, compare every pair and every line against the merge state
  //
  // Each line is evaluated as if it were the candidate, so the decision
  // below only selects among registered flags.
  logic [LINES-1:0]    stage_valid;
  logic [LINES-1:0]    stage_heartbeat;
  logic [LINES-1:0]    key_before [LINES];
  logic [LINES-1:0]    stage_late;
  logic [LINES-1:0]    stage_copy;
  logic [LINES-1:0]    stage_passes;
  logic [LINES-1:0]    stage_timed_out;

  always_ff @(posedge clk) begin
    stage_valid <= rst ? '0 : snapshot_valid;
    stage_heartbeat <= snapshot_heartbeat;

    for (int i = 0; i < LINES; i++) begin
      logic [63:0] time_i;
      logic        blocked;
      time_i = snapshot_key[i][KEY_BITS-1 -: 64];

      // Order by key, the lower line first on a tie
      for (int k = 0; k < LINES; k++) begin
        if (k > i) begin
          key_before[i][k] <= (snapshot_key[i] <= snapshot_key[k]);
          key_before[k][i] <= !(snapshot_key[i] <= snapshot_key[k]);
        end
      end
      key_before[i][i] <= 1'b1;

      // A headless line holds the candidate while its last time is older
      blocked = 1'b0;
      for (int j = 0; j < LINES; j++)
        if (j != i && !snapshot_valid[j] && last_time[j] < time_i)
          blocked = 1'b1;

      stage_late[i] <= (time_i < released);
      stage_copy[i] <= last_key_valid[i ^ 1] && (snapshot_key[i] == last_key[i ^ 1]);
      stage_passes[i] <= !blocked || (window_floor_valid && window_floor >= time_i);

      // Keep the timeout in its own flag, next to its compare
      stage_timed_out[i] <= age_us[i] >= timeout_limit_us;
    end
  end

  // Convert each head's age to cycles for its hold, in two steps
  //
  // The sum is 18-bit two's complement because the cycle difference can be
  // negative, and HOLD_LEAD adds the cycles from the stage 1 sample to the
  // first cycle the engine can accept the record.
  localparam int HOLD_LEAD = 4;

  logic [17:0]         hold_upper [LINES];
  logic [17:0]         hold_lower [LINES];
  logic [LINES-1:0]    hold_long;
  logic [17:0]         hold_sum [LINES];
  logic [15:0]         hold_line [LINES];

  always_comb begin
    for (int i = 0; i < LINES; i++)
      hold_sum[i] = hold_upper[i] + hold_lower[i];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      hold_upper[i] <= (18'(age_us[i][9:0]) << 6) + (18'(age_us[i][9:0]) << 4);
      hold_lower[i] <= (18'(age_us[i][9:0]) << 3) + (18'(age_us[i][9:0]) << 1) +
                       {{10{age_phase[i][7]}}, age_phase[i]} + 18'(HOLD_LEAD);
      hold_long[i] <= age_us[i][31:10] != '0;
      hold_line[i] <= (hold_long[i] || hold_sum[i][16]) ? 16'hFFFF : hold_sum[i][15:0];
    end
  end

  // Stage 3, pick the candidate and decide
  typedef enum logic [1:0] {
    TAKE_HEARTBEAT,
    TAKE_COPY,
    TAKE_UPDATE,
    TAKE_LATE
  } take_t;

  logic [LINES-1:0]    candidate;
  logic [LINES-1:0]    heartbeat_heads;
  logic [LINES-1:0]    eligible;
  logic                out_free;
  logic [1:0]          settle;
  logic                take;
  logic                take_next;
  take_t               take_kind;
  take_t               take_kind_next;
  logic [1:0]          take_line;
  logic [1:0]          take_line_next;

  assign out_free = !out_valid || out_ready;
  assign heartbeat_heads = stage_valid & stage_heartbeat;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      candidate[i] = stage_valid[i];
      for (int k = 0; k < LINES; k++)
        if (stage_valid[k] && !key_before[i][k])
          candidate[i] = 1'b0;
      eligible[i] = stage_copy[i] || (out_free && (stage_late[i] || stage_passes[i] || stage_timed_out[i]));
    end
  end

  // Heartbeats go first, the lowest line first
  always_comb begin
    take_line_next = '0;
    take_kind_next = TAKE_HEARTBEAT;
    if (heartbeat_heads != '0) begin
      for (int i = LINES - 1; i >= 0; i--)
        if (heartbeat_heads[i])
          take_line_next = 2'(i);
    end else begin
      for (int i = 0; i < LINES; i++)
        if (candidate[i]) begin
          take_line_next = 2'(i);
          if (stage_copy[i])
            take_kind_next = TAKE_COPY;
          else if (stage_late[i])
            take_kind_next = TAKE_LATE;
          else
            take_kind_next = TAKE_UPDATE;
        end
    end
    take_next = (settle == '0) && ((heartbeat_heads != '0) || ((candidate & eligible) != '0));
  end

  // The pipeline holds results from before the last pop until it refills,
  // so no decision is made for SETTLE_CYCLES cycles after a take.
  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      settle <= 2'(SETTLE_CYCLES);
    end else begin
      take <= take_next;
      if (take_next)
        settle <= 2'(SETTLE_CYCLES);
      else if (settle != '0)
        settle <= settle - 1'b1;
    end
    take_kind <= take_kind_next;
    take_line <= take_line_next;
  end

  // Pop the taken head
  //
  // Only the pop and out_valid depend on the head still being there. The
  // wide loads are enabled by the registered take alone, and the merge state
  // is updated a cycle later from a copy of the key, in time for the next
  // stage 2.
  logic    fire;
  logic    forward;
  record_t taken;

  assign fire = take && head_valid[take_line] && !rst;
  assign forward = (take_kind == TAKE_UPDATE || take_kind == TAKE_LATE);
  assign taken = head[take_line];

  // The pop leaves registers only, because it crosses the die to the line's
  // reorder buffer. A buffer that no longer presents a head ignores it.
  always_comb begin
    head_pop = '0;
    head_pop[take_line] = take;
  end

  logic       fired;
  key_t       fired_key;
  take_t      fired_kind;
  logic [1:0] fired_line;

  always_ff @(posedge clk) begin
    fired <= fire;
    if (take) begin
      fired_key <= record_key(taken);
      fired_kind <= take_kind;
      fired_line <= take_line;
    end
  end

  // Update the merge state and count
  logic [63:0] fired_time;

  assign fired_time = fired_key[KEY_BITS-1 -: 64];

  always_ff @(posedge clk) begin
    count_in <= '0;
    count_dup <= '0;
    count_heartbeat <= '0;
    count_late <= '0;

    if (fired) begin
      last_time[fired_line] <= fired_time;
      if (fired_kind != TAKE_HEARTBEAT) begin
        count_in[fired_line] <= 1'b1;
        last_key[fired_line] <= fired_key;
        last_key_valid[fired_line] <= 1'b1;
      end
      case (fired_kind)
        TAKE_HEARTBEAT: count_heartbeat[fired_line] <= 1'b1;
        TAKE_COPY:      count_dup[fired_line] <= 1'b1;
        TAKE_LATE:      count_late[fired_line] <= 1'b1;
        default:        released <= fired_time;
      endcase
    end

    if (rst) begin
      count_in <= '0;
      count_dup <= '0;
      count_heartbeat <= '0;
      count_late <= '0;
      for (int j = 0; j < LINES; j++)
        last_time[j] <= '0;
      last_key_valid <= '0;
      released <= '0;
    end
  end

  // Output register toward the engine
  always_ff @(posedge clk) begin
    if (take && forward) begin
      out_record <= taken;
      out_record.flags[FLAG_LATE] <= (take_kind == TAKE_LATE);
      out_record.hold <= hold_line[take_line];
    end else if (out_valid && !out_ready && out_record.hold != 16'hFFFF) begin
      out_record.hold <= out_record.hold + 1'b1;
    end

    if (fire && forward)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;

    if (rst)
      out_valid <= 1'b0;
  end

endmodule
