Design review
=============

The architecture was reviewed from the requirements and the plan alone,
before any design work, by working concrete cases through it and
recomputing its budgets. Every finding below comes with the case that
fails. R1 to R12 are the findings of that review. C1 to C11 were found
later, while the data formats, the processing rules and the
specification were written. Each row names the test or run that covers it.
Sessions are in ``tests/cases/sessions/``, unit testbenches in
``tb/unit/<unit>/`` and run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Venue Y is quiet past its watermark timeout and its path is 10 to
       25 us longer than venue X's. X records stamped t to t + 20 us are
       released because Y has been silent, and Y's next packet, stamped t,
       arrives at t + 25 us older than records already out.
     - high
     - While local time is valid, a silent line's watermark is
       ``max(last, L - W)``, and the watermark timeout is at least ``W``,
       so the ``W`` rule releases first. The timeout only bounds the hold
       when local time is invalid or an offset is wrong.
     - session ``idle_venue``, ``tb/unit/merge``
   * - R2
     - A record older than the last released timestamp (a line resuming
       after its timeout, a packet after the reorder timeout) with
       ``s = E`` was released with a late flag, out of timestamp order.
     - high
     - The engine never releases a late record. A late duplicate counts as
       a duplicate. Any other late update counts as a gap-timeout discard,
       with a gap notice when its sequence is the expected one or its key
       is new.
     - session ``reorder_skip``, invariant checker (``gmd_model check``)
   * - R3
     - A full packet of 36 messages and its B copy commit together. At
       44.4 ns a message the 36th enters the engine 1.56 us after the
       first, 3.16 us if B copies used the SRAM, so latency reaches 2.6 to
       4.2 us with at least 1.56 us of spread inside one packet.
     - high
     - The merger drops the A/B copy, so a pair costs SRAM time once. The
       wait for the engine is counted as merge hold and carried in the
       record. The literal reading cannot be met with one 90 MHz SRAM at
       four beats a message and stays a known issue.
     - latency report of the full-length Verilator run at 8 M messages/s,
       with the wait taken out and left in (not built yet)
   * - R4
     - With a +40 ppm oscillator local time reads 42.000040 s at an edge.
       Setting it to the next whole second steps it by almost a second at
       every edge. With one edge missing, a +50 ppm clock is more than
       80 us fast after 1.6 s, beyond the drift part of ``W``.
     - high
     - Realign to the nearest whole second. An edge more than 60 us off
       marks local time invalid and is taken only when the next edge
       confirms it. Without an edge for 1.6 s local time is invalid and
       the merge falls back on the watermark timeouts.
     - sessions ``pps``, ``pps_long``, ``tb/unit/infra``
   * - R5
     - An output queue holds 50 records (write pointer 300, read pointer
       250). A tx_clk reset zeroes the read pointer, the queue appears to
       hold 300 entries, and 250 records go out a second time. The Gray
       pointer also jumps several bits at once.
     - medium
     - No pointer that another domain reads is zeroed by a one-domain
       reset. The side in reset closes its port, and the queue is flushed
       (see C3). Only the power-up reset zeroes both sides.
     - sessions ``reset_rx``, ``reset_state``, ``reset_tx``,
       ``tb/unit/common``, ``tb/unit/reorder``
   * - R6
     - The microsecond count for timers ran on tx_clk. A tx_clk reset
       after 600 s takes it to 0, deadlines near 600,000,000 us do not
       fire for 600 s, the pool fills, a dead line is never silent, and
       the jump crosses a Gray synchronizer as a multi-bit change.
     - medium
     - The microsecond count runs in state_clk beside the timers and is
       reset only with them. Local time crosses separately as a snapshot
       with a valid flag.
     - session ``reset_tx``
   * - R7
     - Line 2 loses its link and its PHY stops RXC. A counter snapshot
       never completes, a configuration write waits forever, the next SPI
       write is lost, and the line returns with part of a configuration.
     - medium
     - A receive clock with no edge for 1 us holds its domain in reset.
       The register file keeps a shadow of every value and reloads the
       domain whole when it leaves reset. A snapshot of a stopped domain
       times out with a stale flag.
     - session ``link_drop``, ``tb/unit/infra``
   * - R8
     - Key 33, expected sequence 32, list head and tail 22, empty flag 1,
       last gap 64, shard 2 and occupied 1 make 155 bits against 128. A
       third beat would need 64 M beats/s at 8 M messages/s, above the
       63 M available.
     - high
     - The invertible hash lets the slot keep a quotient and a
       displacement instead of the key, and the last gap is kept as a
       start and a 16-bit saturating length (125 bits with the 5-bit
       displacement of C2).
     - ``model/murphi/pipeline.m``, ``tb/unit/engine`` (keys at the probe
       limit, a gap longer than 65,535), sessions ``collide``, ``long_gap``
   * - R9
     - A hot instrument at 500 k updates/s has a 4 ms gap on both lines
       and its list reaches 2,000 records. The release fills the
       256-record queue and stalls the engine for about 530 us, while each
       reorder buffer fills in 512 us at 2 M messages/s. Both lines of
       each venue drop the same packets and real gaps appear.
     - medium
     - A pending list is capped at LIST_CAP (200) and reaching the cap
       declares the gap at once. A release starts only when the shard
       queue has room for the whole run, so a stall is at most one queue
       drain (78 us).
     - session ``list_cap`` (a hot instrument at the cap beside venue Y,
       1 M messages/s a venue, no overflow drop expected)
   * - R10
     - ``E = 100`` and 100 and 102 are lost on both lines. 101 starts the
       timer and 103 is appended. On expiry either 101 and 103 leave with
       no notice for 102, or 103 stays with no timer and the instrument
       holds every later update until the pool is full.
     - medium
     - On expiry only the run that continues from the notice is released,
       and any release or expiry that leaves records pending pushes a new
       timer entry.
     - ``model/murphi/protocol.m``, ``tb/unit/engine`` (two gaps in one
       list), session ``two_gaps``
   * - R11
     - ``E = 101`` with 103 to 119 pending. Update 120 reads at cycle 0
       and writes at cycle 10, and a timer expiry reads the SRAM copy at
       cycle 4 and writes an empty list after 120's write. 120 is lost
       though counted in, and the slot later points at freed records,
       which are released twice.
     - medium
     - Every slot operation (message, expiry, release) takes an in-flight
       entry and goes through the same key and address compare.
     - ``model/murphi/pipeline.m``, ``tb/unit/engine`` (expiry during a
       burst), session ``hot_expiry``
   * - R12
     - With SECDED per 64 bits, the pool word fills the 38 estimated EBRs,
       and the gap-timer FIFO needs about three more.
     - low
     - The pool word and timer entry layouts are fixed, and the budget
       carries up to four more EBRs (158 of 208). The fixed layouts need
       157.
     - utilization report of ``make pack``, run record of the pool in
       ``runs/pool-ooc.md``
   * - C1
     - The watermark timeout was counted from the silent line's last
       record. Venue Y sends nothing for 200 us, so an X record arriving
       then is released at once. Y's next update, stamped 10 us before it
       and delayed by a 20 us longer path, is older than released records
       and is discarded as late.
     - high
     - Count the timeout from the time the held record's packet became
       readable in its reorder buffer (see C6), so a quiet venue that
       resumes within the timeout is not late.
     - session ``quiet_venue``, ``tb/unit/merge``
   * - C2
     - An 8-slot probe limit (3-bit displacement) refuses about 204 of
       200,000 instruments at load 0.38 (from the linear-probing cluster
       distribution, 173 to 207 in eight simulated fills), and a refused
       instrument never leaves the device.
     - medium
     - A 5-bit displacement and 32 probes. The expected refusals while
       200,000 keys are placed fall to 0.003, and eight simulated fills
       refused none, with a largest displacement of 22.
     - ``tb/unit/engine`` (keys at the probe limit), session ``collide``
   * - C3
     - A side that loaded the other side's synchronized pointer after a
       one-sided reset could take a stale copy and deliver old records
       again, and its own pointer moved several Gray bits in one step.
     - high
     - The write pointer is held through a reset of either side. Either
       reset requests a flush by handshake, the reader steps its pointer
       up one count a clock, and neither port reopens before both sides
       acknowledge.
     - ``tb/unit/common`` (each side reset alone in mid-traffic, a
       transfer in the first cycle after each reset), sessions
       ``reset_rx``, ``reset_state``, ``reset_tx``
   * - C4
     - ``W`` = 100 us had no allowance for the reorder timeout or the
       reception of a full packet. A venue whose packets wait 25 us behind
       a missing packet, 12 us in reception and 20 us of path skew, while
       local time runs 80 us fast, reaches the merger after the ``W``
       rule has passed it, and its records are late.
     - high
     - ``W`` = 80 + 20 + 12 + 25 = 137 us, set to 140 us, with a 25 us
       reorder timeout. The reorder buffer then holds at most 928 of 1,024
       records at 2.9 M messages/s.
     - session ``reorder_skip``, arithmetic in *Specification*, sections
       Merge window and Reorder-buffer occupancy
   * - C5
     - Nothing set the whole second. The first PPS edge after power-up
       realigned a count that started at 0, and local time was marked
       valid a few seconds after 1970. The ``W`` rule then never released
       anything and TIME_NS read a wrong time as valid.
     - high
     - The host writes TIME_SECONDS and the next PPS edge loads it. Local
       time is invalid after power-up or a tx_clk reset until that load.
     - sessions ``pps`` (a re-armed whole second) and ``reset_tx``,
       ``tb/unit/infra``
   * - C6
     - The hold and the watermark timeout are counted from the cycle a
       record becomes the head of its line. With local time invalid and
       venue Y silent, each X record waits a full timeout at the head, so
       X drains about 7,100 records/s a line and both X reorder buffers
       overflow, within 2 ms at 0.5 M messages/s. The engine wait of later
       messages in a packet is also left out of ``hold``.
     - high
     - The reorder buffer stamps each packet with the state-domain time at
       which it becomes readable and presents the stamp with every head
       record. The merger counts the hold and the timeout from that stamp
       (*Specification*, erratum E2).
     - ``tb/unit/merge`` (venue Y dead with local time invalid and venue X
       at 8 M messages/s, exact hold), ``tb/unit/reorder`` (stamp checks
       with the head stalled), session ``quiet_venue``
   * - C7
     - LIST_CAP written above 253. Every operation waits for room for
       LIST_CAP + 3 records in a 256-record queue, and the engine stops.
     - medium
     - The engine waits for an empty queue when LIST_CAP + 3 exceeds 256.
       A longer run still stalls it beyond one queue drain, so the register
       should also hold at most 253 (erratum E3, open).
     - not covered yet
   * - C8
     - An SPI slave that changes MISO on the falling edge it sees through
       its synchronizer drives each bit up to 167 ns after the rising edge,
       after the master has sampled at 133 ns for 7.5 MHz.
     - medium
     - MISO is launched from the detected rising edge and changes 67 to
       110 ns after it (erratum E1).
     - ``tb/unit/infra`` (reads at 7.5 MHz)
   * - C9
     - The whole configuration is reloaded when a domain leaves reset.
       After a tx_clk reset the reload would arm TIME_SECONDS again, and
       the next edge would load a second that has already passed.
     - medium
     - The arm is an event and is not reloaded (erratum E9).
     - ``tb/unit/infra`` (a reload after a tx reset loads no seconds)
   * - C10
     - The 64-bit offset is written as two words and applied as delivered.
       A packet decoded between the two writes uses a mixed offset, up to
       4.3 s wrong, and its records are late or hold the merge.
     - medium
     - Proposed: OFFSET_HI delivers both words together, and the decoder
       keeps one offset for a whole packet (erratum E5, open).
     - not covered yet
   * - C11
     - Update 2 is lost on both lines, so 3 and 4 from line A are
       pending. The B copy of 3 reaches the merger after A's 4 and is
       marked late. The row ``LATE, s > E`` matches before ``s already
       pending``, and the copy counts as a gap-timeout discard although 3
       is still to be released.
     - medium
     - Check ``s already pending`` before the LATE rows (erratum E10). The
       protocol model, the rules, the reference model and the engine (with
       the pool's LOOKUP command) have this order.
     - ``model/murphi/protocol.m``, ``tb/unit/engine`` (the case
       ``tests/cases/murphi-late-copy-of-pending.txt``), session
       ``loss_both``
