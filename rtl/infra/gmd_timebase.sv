// Local time and PPS alignment

module gmd_timebase #(
  // Testbenches shorten the second; every design instance keeps 10^9
  parameter int TEST_SECOND_NS = 1_000_000_000,
  parameter int NS_PER_CYCLE = 8,
  parameter int WINDOW_NS = 60_000,
  parameter int EDGE_LATENCY_CYCLES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic pps,

  input  logic [31:0] time_seconds,
  input  logic seconds_load,

  output logic [63:0] local_time_ns,
  output logic local_time_valid,
  output logic seconds_armed,
  output logic [31:0] pps_step,
  output logic [31:0] pps_count,
  output logic pps_update
);

  localparam logic [63:0] SECOND = 64'(TEST_SECOND_NS);
  localparam logic [29:0] HALF_SECOND = 30'(TEST_SECOND_NS / 2);
  localparam logic [29:0] WINDOW = 30'(WINDOW_NS);
  localparam logic [29:0] EDGE_LATENCY_NS = 30'(EDGE_LATENCY_CYCLES * NS_PER_CYCLE);
  localparam int SECOND_CYCLES = TEST_SECOND_NS / NS_PER_CYCLE;
  localparam int WINDOW_CYCLES = WINDOW_NS / NS_PER_CYCLE;
  localparam int SILENCE_CYCLES = SECOND_CYCLES / 5 * 8;
  localparam int AGE_BITS = $clog2(SILENCE_CYCLES + 1);

  // Synchronize the PPS input and find its rising edge
  logic pps_level;
  logic pps_last;
  logic edge_seen;

  gmd_sync pps_sync (.clk(clk), .rst(1'b0), .d(pps), .q(pps_level));

  always_ff @(posedge clk) begin
    if (rst) pps_last <= 1'b1;
    else pps_last <= pps_level;
  end

  // Register the edge, so the set-time select leaves a flop
  always_ff @(posedge clk) begin
    if (rst) edge_seen <= 1'b0;
    else edge_seen <= pps_level && !pps_last;
  end

  // Multiply TIME_SECONDS into nanoseconds by shift and add
  logic multiplying;
  logic [5:0] multiply_count;
  logic [31:0] multiplier;
  logic [63:0] addend;
  logic [63:0] seconds_ns;
  logic armed;
  logic [1:0] product_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplying <= 1'b0;
      multiply_count <= '0;
      multiplier <= '0;
      addend <= '0;
      seconds_ns <= '0;
    end else if (seconds_load) begin
      multiplying <= 1'b1;
      multiply_count <= 6'd32;
      multiplier <= time_seconds;
      addend <= SECOND;
      seconds_ns <= '0;
    end else if (multiplying) begin
      if (multiplier[0]) seconds_ns <= seconds_ns + addend;
      multiplier <= multiplier >> 1;
      addend <= addend << 1;
      multiply_count <= multiply_count - 1'b1;
      if (multiply_count == 6'd1) multiplying <= 1'b0;
    end
  end

  assign seconds_armed = armed || multiplying || product_ready != '0;

  // Prepare the value an edge would set two cycles ahead of any edge. The
  // decision is 16 ns stale, which the 60 us window absorbs, and it keeps
  // the 64-bit carry chains and wide selects out of the edge path.
  logic [63:0] time_now;
  logic [29:0] sub_second;
  logic [63:0] second_set;
  logic [63:0] next_set;
  logic [63:0] candidate_set;
  logic [AGE_BITS-1:0] since_edge;
  logic loaded;
  logic candidate;

  logic lower_half;
  logic within_window;
  logic candidate_confirmed;
  logic [63:0] nearest_set;
  logic [63:0] seconds_set;

  assign lower_half = sub_second < HALF_SECOND;

  always_ff @(posedge clk) begin
    nearest_set <= lower_half ? second_set : next_set;
    seconds_set <= seconds_ns + 64'(EDGE_LATENCY_NS);
    within_window <= sub_second <= WINDOW || sub_second >= 30'(SECOND) - WINDOW;
    candidate_confirmed <= candidate
        && since_edge >= AGE_BITS'(SECOND_CYCLES - WINDOW_CYCLES - 2)
        && since_edge <= AGE_BITS'(SECOND_CYCLES + WINDOW_CYCLES - 2);
  end

  // Choose what the next edge does: load TIME_SECONDS, realign, or confirm
  // the candidate
  logic prepared_set;
  logic [63:0] set_value;
  logic set_time;

  always_ff @(posedge clk) begin
    prepared_set <= armed || (loaded && (within_window || candidate_confirmed));
    if (armed) set_value <= seconds_set;
    else if (within_window) set_value <= nearest_set;
    else set_value <= candidate_set;
  end

  // Decide the set with the edge itself, so that set_time leaves a flop. The
  // choice is one cycle staler, which the 60 us window absorbs.
  always_ff @(posedge clk) begin
    if (rst) set_time <= 1'b0;
    else set_time <= pps_level && !pps_last && prepared_set;
  end

  // Capture a candidate a cycle after its edge, off the edge's fanout
  logic capture_candidate;
  logic [63:0] candidate_next;

  always_ff @(posedge clk) begin
    capture_candidate <= !rst && edge_seen && !set_time && loaded;
    candidate_next <= nearest_set + SECOND;
  end

  // Count time and apply the edge. The set value includes the synchronizer
  // latency, so the count reads the second exactly at the pin edge.
  logic [63:0] time_expected;
  logic step_pending;
  logic step_ready;
  logic [63:0] step_reference;
  logic [63:0] step_difference;

  assign time_expected = time_now + 64'(NS_PER_CYCLE);

  // Flag the last cycle of a second a cycle ahead, which keeps the 30-bit
  // compare off the enables of the second's registers. A set restarts the
  // count far from the end, and the cycle after an end is the start.
  logic second_end;

  always_ff @(posedge clk) begin
    if (rst)
      second_end <= 1'b0;
    else
      second_end <= !set_time && !second_end && sub_second == 30'(SECOND) - 30'(2 * NS_PER_CYCLE);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      time_now <= '0;
      sub_second <= '0;
      second_set <= 64'(EDGE_LATENCY_NS);
      next_set <= SECOND + 64'(EDGE_LATENCY_NS);
      candidate_set <= '0;
      since_edge <= '0;
      loaded <= 1'b0;
      candidate <= 1'b0;
      armed <= 1'b0;
      product_ready <= '0;
      local_time_valid <= 1'b0;
      pps_count <= '0;
      step_pending <= 1'b0;
      step_reference <= '0;
    end else begin
      next_set <= second_set + SECOND;
      step_pending <= 1'b0;

      // Arm two cycles after the last step, once seconds_set has caught up.
      // A new TIME_SECONDS disarms until its own product is ready.
      product_ready <= {product_ready[0], multiplying && multiply_count == 6'd1};
      if (seconds_load) armed <= 1'b0;
      else if (product_ready[1]) armed <= 1'b1;

      if (set_time) begin
        time_now <= set_value;
        sub_second <= EDGE_LATENCY_NS;
        second_set <= set_value;
      end else begin
        time_now <= time_expected;
        if (second_end) begin
          sub_second <= sub_second + 30'(NS_PER_CYCLE) - 30'(SECOND);
          second_set <= next_set;
        end else begin
          sub_second <= sub_second + 30'(NS_PER_CYCLE);
        end
      end

      if (edge_seen) begin
        since_edge <= '0;
        pps_count <= pps_count + 1'b1;
        step_pending <= 1'b1;
        step_reference <= time_expected;
        if (set_time) begin
          if (armed) armed <= 1'b0;
          loaded <= 1'b1;
          candidate <= 1'b0;
          local_time_valid <= 1'b1;
        end else if (loaded) begin
          candidate <= 1'b1;
          local_time_valid <= 1'b0;
        end
      end else begin
        if (since_edge != AGE_BITS'(SILENCE_CYCLES)) begin
          since_edge <= since_edge + 1'b1;
        end else begin
          local_time_valid <= 1'b0;
          candidate <= 1'b0;
        end
      end
      if (capture_candidate) candidate_set <= candidate_next;
    end
  end

  // Record the step one cycle later, saturated to 32 bits. An edge that sets
  // no time records a step of 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_ready <= 1'b0;
      step_difference <= '0;
      pps_step <= '0;
      pps_update <= 1'b0;
    end else begin
      step_ready <= step_pending;
      if (step_pending) step_difference <= time_now - step_reference;
      if (step_ready) begin
        if (!step_difference[63] && step_difference[62:31] != '0) pps_step <= 32'h7FFF_FFFF;
        else if (step_difference[63] && step_difference[62:31] != '1) pps_step <= 32'h8000_0000;
        else pps_step <= step_difference[31:0];
        pps_update <= !pps_update;
      end
    end
  end

  assign local_time_ns = time_now;

endmodule
