Design review
=============

The architecture was reviewed from the requirements and the plan alone,
before any design work, by working concrete cases through it and
recomputing its budgets. Every finding below comes with the case that
fails. R1 to R12 are the findings of that review. C1 to C12 were found
later, while the data formats, the processing rules and the
specification were written. S1 to S4 come from a review of the same kind
of the snapshot-recovery change and the SRAM bus turnaround of release
1.1, made from the requirements and the changed plan before their RTL.
Each row names the test or run that covers it. The review of release 1.2
has its own section below.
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
     - The register file stores a LIST_CAP above 253 as 253 (erratum E3),
       so one operation never needs more room than the 256-record queue
       and a stall never exceeds one queue drain.
     - ``tb/unit/infra`` (LIST_CAP of 1000 reads back 253), sessions
       ``list_cap_max`` and ``list_cap_zero``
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
     - OFFSET_LO is held in the register file until OFFSET_HI is written,
       and both words are delivered together, also across a reset of the
       line or of reg_clk. The decoder keeps one offset for a whole packet
       (erratum E5).
     - ``tb/unit/infra`` (line 0 never runs with half of an offset),
       ``tb/unit/decode`` (offset change inside a packet), session
       ``offset_change``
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
   * - C12
     - The host loads the shard table, and the state domain is reset. The
       sweep after the reset sets all 65,536 entries back to
       ``index[1:0]``, and every instrument comes back on its default
       shard until the host writes the whole table again.
     - medium
     - Only the power-up reset sweeps the shard table, so the host's
       entries survive a state-domain reset (erratum E6).
     - ``tb/unit/infra`` (the shard table is reset at power-up and by no
       state reset), session ``reset_state_shards``
   * - C13
     - Packet 97 is lost on both lines of venue X while venue Y is quiet,
       so venue X leaves by the ``W`` rule about 150 us after its
       timestamps. Packets 98 onward wait in the reorder buffer's
       descriptor queue behind packet 96, which is read only after 95 has
       left. The reorder timeout started when a packet left that queue,
       so line 0 skipped at 840.5 us (16 held) and line 1 at 849.4 us. In
       between, line 0's records of packets 98 to 101 passed line 1 by the
       ``W`` rule, and nine of line 1's copies, which had arrived 25 us
       after their timestamps, were marked late and discarded.
     - high
     - ``gmd_reorder`` counts each deadline from the packet's arrival
       stamp and judges it at the arrival of the oldest packet still
       queued, or at the present time when none is. Every held packet is
       checked before the next arrival is taken.
     - ``tb/unit/reorder`` (packets queued behind a stalled head, the
       missing packet arriving before and after the deadline, two planted
       faults), session ``loss_both``
   * - P1
     - Key K is stored at its home slot ``h`` with ``E = 500`` and update
       502 pending, and beat 0 of ``h`` takes a double-bit error in its
       data bits. No action is given for an uncorrectable beat, so the scan
       of update 503 takes the raw tag as a slot of another key, finds
       ``h + 1`` empty and inserts K a second time with ``E = 504``. 503
       leaves with FIRST after 499 and no gap notice, 502 stays in the pool
       for good, and POOL_IN_USE never returns to 0, so the accounting
       identity can no longer be checked. A double-bit error in beat 1
       makes the decision on a random ``E``, and K's updates are discarded
       as duplicates or held as pending without a notice.
     - high
     - Fixed in *Specification*, section State engine, subsection
       Uncorrectable beats, in *Processing rules* and in the reference
       model. No decision uses an uncorrectable beat, and the slot is
       never written back from one. Such a beat 1 of the key's own slot
       restarts the instrument from the update. Its pending list is
       dropped into GAP_DISCARDS, a gap notice with reason 6 goes ahead of
       the update, which leaves with FIRST, and the slot is written whole.
       A scan passes such a beat 0 as another key's slot and keeps the
       first one. If the key's own slot is not found, the key is recovered
       in the kept slot in the same way. The pending list of a slot lost
       in beat 0 cannot be found and stays in the pool until a state-domain
       reset. A LATE update never recovers a slot, and an expiry that
       reads an uncorrectable beat is dropped.
     - ``tests/test_ecc.py`` (reference model: beat 1 with and without a
       pending list, beat 0 of the own slot, beat 0 of another key's slot
       taken by a new key, an expiry, and the sequence check on a
       recovery), sessions ``ecc_double`` (beat 1, check bits) and
       ``ecc_lost_state`` (beat 0 and then beat 1 with a pending list,
       data bits), ``tb/unit/engine`` test ``lost`` (beat 1 in data and
       check bits with and without a pending list, a late update first, an
       expiry on a lost slot, beat 0 probed through, reclaimed by its
       owner, with a pending list, and taken by a never-seen key), sessions
       ``lost_beat1``, ``lost_beat0`` and ``lost_pending`` with their model
       outcomes in ``tests/test_session_outcomes.py``
   * - P2
     - New keys K, J and M share home slot ``h``, and ``h`` to ``h + 2``
       are empty. Operations A (K), B (J) and C (M) are accepted on three
       consecutive cycles, so all their issue reads (cycles 5 to 16) come
       before A's write and every scan ends on ``h``. A inserts K at ``h``.
       B finds ``h`` taken in the recent decisions and goes back, and as
       probe 1 comes from the issue reads it sees ``h + 1`` empty and
       inserts J there. C goes back the same way, sees ``h + 1`` empty in
       its own issue read, and because the table is consulted only for the
       slot the first scan ended on, it writes M over J. J's next update
       is placed again at ``h + 2`` with FIRST, and after a loss of J's
       updates on both lines the break leaves without a gap notice. When
       the slot a scan ended on is probe 31 and the table shows it taken,
       there is no next probe. The stream stops at probe 31, so the scan
       never ends and the decisions wait for good.
     - high
     - Fixed. A go-back changes the operation's generation, so its issue
       reads and any read issued past the end are dropped and every probe
       is read afresh from the stream. The slot it ends on is looked up in
       the recent decisions again, until a scan ends on a slot the table
       does not show taken, and a taken slot at probe 31 ends the
       operation as a refusal (*Specification*, section Recent decisions).
     - ``tb/unit/engine`` (inserts through a probed cluster, keys placed
       back to back on one home slot, the 33-key probe-limit fill with the
       33rd refused, refusal test), session ``collide``, and
       ``model/murphi/pipeline.m`` with the planted bug that does not send
       a scan back when its empty slot has been taken
   * - P3
     - Keys P and Q are both stored at displacement 31 of one cluster and
       are accepted on cycles 0 and 1. P is ready at cycle 77, as counted
       in *Specification*, section Fixed release delay. Q asks for the
       stream at cycle 22 but gets it only when P's scan ends at cycle 58,
       and P's beat 1 read and write beats take the bus ahead of it, so Q
       is ready at about cycle 120, 19 cycles (211 ns) after its release
       time. Depending on how long each decision takes, a key at probe 24
       or deeper that follows seven keys found at home in one packet's
       burst can be late as well (8 cycles at probe 31), and every record
       decided after a late one leaves late too. These counts
       use the step latencies of that section. The specification says the
       delay covers all 32 probes, so the 100 ns spread is broken with
       nothing to show it.
     - medium
     - Accepted and listed. Covering the worst ring, eight operations at
       probe 31, takes about 370 cycles (4.1 us) and breaks the 2 us
       limit, so the delay cannot simply be raised. *Specification*,
       section Fixed release delay, states what the delay covers and how
       often two far keys meet in one ring, and the README lists the miss.
       A stream reservation at acceptance (commits f230b44 to a7db50e) left
       far keys at most 6 cycles late but cost the engine its 120 MHz
       margin and ``rates_full`` its rate, and was not adopted.
     - ``tb/unit/engine`` (two keys at displacement 31 back to back, bursts
       of eight ending at displacement 31, each late record bounded by the
       work of the operation ahead and counted), ``tb/unit/engine`` test
       ``far`` (two, three and eight keys at displacements 24 to 31 back to
       back, from one cluster and from eight homes, each release exactly
       RELEASE_DELAY after acceptance)
   * - P4
     - Follower marking. A burst of one key puts a leader and up to seven
       followers in the ring. This holds, because a follower takes its
       leader's recent decision, which is at most seven decisions old as
       both were in the ring together. A follower that is missed because
       its leader enters or leaves the ring in the compare cycle reads the
       SRAM and is still corrected by the table, so the compare only saves
       reads.
     - holds
     - none
     - ``tb/unit/engine``, session ``collide``, case
       ``tests/cases/murphi-probe-collision.txt``
   * - P5
     - Issue, scan, stream and reads past the end of a scan. This holds,
       because a scan only passes occupied slots, which are never freed,
       and one operation streams at a time. A read past the end must be
       recognized by its operation and not by its ring entry alone, since
       an operation that inserts via the stream can leave the ring about
       as soon as its last past-end read returns.
     - holds
     - none
     - ``tb/unit/engine`` (keys at the probe limit), session ``collide``
   * - P6
     - Depth of the recent decisions. A decision that writes a slot after
       another operation read it was undecided, or waiting for its write,
       when that read was issued. It and every operation between the two
       were then in the ring, because operations younger than an undecided
       one are undecided too, so at most seven decisions lie between and
       8 entries are enough. This holds even if an operation that writes
       nothing frees its entry early.
     - holds
     - none
     - ``model/murphi/pipeline.m``
   * - P7
     - A timer expiry and an update in flight on one slot, and the release
       of a pending run. This holds, because the expiry is decided in
       acceptance order, takes the newest decision for its slot, and
       records the owner's hash (rebuilt from quotient, displacement and
       slot), so a later update finds it by key. A run is released inside
       the decision that frees it. An expiry has no key and must skip the
       scan, or it would stream to probe 31 and be refused.
     - holds
     - none
     - case ``tests/cases/murphi-expiry-during-update.txt``, session
       ``hot_expiry``
   * - P8
     - Pool commands. This holds, because a decision waits for each pool
       command it makes, so the next decision sees the list the previous
       one left, and reads carry on meanwhile. The wait only makes later
       records late, which P3 covers.
     - holds
     - none
     - sessions ``two_gaps``, ``pool_full``, ``list_cap``
   * - P9
     - Shard-queue room. Decisions run up to RELEASE_DELAY ahead of their
       records, so a test against the queue's free count alone would let
       eight decisions each find room for LIST_CAP + 3 records. This holds
       only if the test also counts the records decided and still held in
       the engine (``gmd_engine`` counts them) and a decision sends its
       whole run before the next one starts. *Specification*, section
       Recent decisions, should say so.
     - holds
     - none
     - session ``list_cap``
   * - P10
     - Resets in mid-operation. This holds, because a state-domain reset
       empties the ring, the stream, the recent decisions and the held
       records, and nothing is accepted until the 11.7 ms sweep ends,
       long after the last read has returned. The recent decisions must be
       cleared, or a stale entry would be taken for its key after the
       sweep. A tx_clk reset reaches the engine only as a refused output
       queue, which is a room stall.
     - holds
     - none
     - sessions ``reset_state``, ``reset_tx``
   * - P11
     - The table sweep. This holds, because it takes the bus first but
       runs only while no record is accepted, and the first read after it
       returns the cleared slot through the SRAM PHY's command order.
     - holds
     - none
     - session ``reset_state``
   * - P12
     - A refusal followed by a follower. This holds, because the follower
       finds no recent decision, streams from probe 0, finds the same 32
       occupied slots and is refused and counted. The stream costs about
       50 cycles at the head of the decisions for a known result, so the
       follower can be refused at once.
     - holds
     - none
     - ``tb/unit/engine``, refusal test (a key refused by a full cluster,
       updated again back to back)
   * - P13
     - Output order. This holds while everything decided leaves through
       one queue in decision order whose head waits for its release time,
       so deferred records follow their fill and an expiry's notice waits
       behind earlier records of its shard. No record may pass a held one.
     - holds
     - none
     - invariant checker (``gmd_model check``) on every session
   * - P14
     - Beat 0 of slot ``L`` is unreadable and new keys K and J share the
       home slot before it. Operations for K and J are accepted back to
       back, so both read ``L`` before either decides, and both scans pass
       ``L`` and end on the empty slot after it. K is recovered in ``L``,
       and J, which keeps ``L`` as the slot to recover in, would overwrite
       K's new slot.
     - high
     - Fixed. A scan that passed an unreadable beat 0 keeps that slot as
       its end, and the decision looks it up in the table of recent
       decisions like an empty end slot. J finds ``L`` taken by K and goes
       back to the stream from the slot after ``L``, with its record of
       passed slots cleared (*Specification*, section Uncorrectable
       beats). The pipeline model in ``model/murphi/`` was not extended to
       the kept slot. Its release 1.2 version found the same hazard on a
       slot that a scan found as its key's own (its finding 4), and a
       found end slot that the table shows under another key now sends
       the operation back to probe 0.
     - engine testbench run ``kept`` (two variants of the case), which
       fails on an engine copy whose kept slot skips the table of recent
       decisions. The pipeline model still leaves the kept slot out.
       Engine testbench run ``found`` (the found slot at twelve plant
       delays), which fails on an engine copy without the found-slot
       lookup.
   * - T1
     - Runts on a line: a 44-byte fragment with a bad FCS, a 34-byte frame
       with a good FCS that ends inside the IPv4 header, and a 52-byte one
       that ends inside the UDP payload. The input-frame rules set no
       minimum length.
     - low
     - The rules are applied as written: FCS_ERRORS, FILTERED and
       MALFORMED, each frame in one counter. None delivers a message.
     - session ``runts``, ``tests/test_classify.py``
   * - T2
     - A single-bit error in beat 1 of a slot changes ``E`` unless it is
       corrected.
     - medium
     - Corrected, written back and counted once in ECC_CORRECTED.
     - session ``ecc_sram``, ``tests/test_ecc.py``
   * - T3
     - A double-bit error in the check bits of beat 1 of a slot. The data
       are intact.
     - high
     - Fixed by the action that P1 gives. The next update of the
       instrument meets the error once, counts in ECC_UNCORRECTABLE and
       restarts the instrument behind a gap notice with reason 6, and the
       recovery writes the slot whole.
     - session ``ecc_double``
   * - T4
     - A single-bit error in a pending pool word, whose record is released
       once after its gap fill, and a double-bit error in the check bits of
       another.
     - medium
     - Fixed. Both records leave intact, but the freed word kept its
       error, and the next insert that took it from the free list counted
       it again, so ECC_CORRECTED read 2 for one error. A word taken from
       the free list is now checked in its link bits only, which are the
       only bits that the insert uses.
     - session ``ecc_pool``, ``tb/unit/pool`` (a record error and a link
       error in words taken from the free list)
   * - T5
     - A shard frame with a wrong header byte behind a good checksum and
       FCS, frames closer than 12 byte times, or a SHARD_FRAMES count that
       differs from the frames sent.
     - low
     - ``gmd_model compare`` rebuilds every frame from its records and
       checks the gap and SHARD_FRAMES on every session.
     - every session, ``tests/test_session_checks.py``
   * - T6
     - The accounting identity judged while records are still pending,
       where it need not hold (erratum E7).
     - low
     - ``gmd_model check`` requires POOL_IN_USE to read 0 at the snapshot.
     - every session, ``tests/test_session_checks.py``
   * - T7
     - Venue X at 2.9 M messages/s for 450 us with a 500 us merge hold, so
       no record leaves while both X reorder buffers fill.
     - medium
     - Each buffer takes 1,023 records, drops 13 packets whole into
       OVERFLOW_DROPS and skips the gaps. No record is lost beyond those
       packets or sent twice, and the gaps expire.
     - session ``overflow``
   * - T8
     - The same burst with local time invalid, so the 500 us watermark
       timeout holds each record. The packets that fit after the drops are
       held behind the dropped ones and skipped into at the reorder
       deadline, about 424 us in the model.
     - medium
     - The design still judges the skip at the arrival of the oldest
       packet still queued, so it takes the skip only once the packets
       ahead have left, at about 872 us. The packets it releases are
       stamped with the time the skip fell due (the first microsecond past
       the earliest held deadline, or the arrival of the sixteenth held
       packet), not the time the reader reaches them, as the model does.
       *Processing rules*, section Receive path, states the rule.
     - session ``expiry_no_time``, ``tb/unit/reorder`` (queued packet
       released by a skip, its stamp checked, and a planted skip stamped
       when taken)
   * - T9
     - Venue X at 2.8 M messages/s in packets of about two messages, so
       up to about 110 packets (220 records) of a line wait out the 140 us
       merge window.
     - high
     - The descriptor queue and the arrival-order table hold 1,024
       packets a line, one for each record of the buffer, so a packet is
       dropped only when its records do not fit (*Specification*, section
       Reorder-buffer occupancy).
     - sessions ``small_packets`` and ``descriptor_fill`` (1,025
       one-message packets held, the first drop at the 1,026th),
       ``tests/test_session_outcomes.py``, ``tb/unit/reorder`` (1,025
       one-record packets with the head stalled, and a planted 64-entry
       queue)
   * - T10
     - Sixteen packets held behind a loss before a 100 us reorder timeout
       runs out.
     - low
     - The lowest held packet is taken at the sixteenth, and a later gap
       by the timeout.
     - session ``reorder_burst``
   * - T11
     - Line 3 dead for a whole session with local time invalid, venue Y
       carried by line 2 alone.
     - low
     - Each record waits out the watermark timeout and nothing is late.
     - session ``dead_line``
   * - T12
     - A frame longer than the receive MAC's maximum frame length, or one
       whose preamble holds a byte other than 0x55 before the SFD or whose
       first byte other than 0x55 is not 0xD5, is counted in no receive
       counter, so the frames of a line do not add up.
     - low
     - Such frames are dropped and counted in RX_OVERSIZE and
       RX_PREAMBLE_ERRORS, and every frame counts in exactly one receive
       counter.
     - sessions ``rx_oversize`` and ``rx_preamble``,
       ``tests/test_session_outcomes.py``
   * - T13
     - 1,100 gaps open within 900 us, more than the 1,024 entries of the
       gap-timer queue, so reason 5 is sent with no test behind it.
     - medium
     - None needed. The last 76 gaps are declared at once with reason 5
       and the first 1,024 expire with reason 1.
     - session ``gap_queue_full``, ``tests/test_session_outcomes.py``
   * - T14
     - A line offset raised by 3 us across 2^32 while packets stream. The
       offset-change session only lowers offsets, so the step that moves a
       line's timestamps back is not tested.
     - low
     - None needed. The merge window absorbs the step and no record is
       late.
     - session ``offset_raise``, ``tests/test_session_outcomes.py``
   * - T15
     - A state_clk reset flushes a shard queue while its MAC sends a
       frame. The frame ends with TX_ER, but SHARD_FRAMES cannot tell it
       from a whole frame, and its shard packet sequence number is lost.
     - low
     - The cut frame is counted in SHARD_ABORTS instead of SHARD_FRAMES.
       ``gmd_model compare`` reads a captured frame marked ``CUT`` as
       such, expects the shard sequence to step past it and checks both
       counters.
     - ``tb_tx_flush`` in ``tb/unit/output`` (flushes before the first
       entry and after the first record), ``tests/test_session_checks.py``;
       no top-level session yet
   * - H1
     - Line 3's receive clock stops during a snapshot, so its stale flag is
       set after 8.5 us. The clock returns and the domain answers the same
       request. *Interface* says the answer clears the flag, but SNAPSHOT
       still reads ``00000010`` 100 us later, because the register file
       stops waiting for a domain at the time-out.
     - low
     - Fixed. The register file clears a domain's stale flag whenever the
       domain's answer matches its request, also after the time-out.
     - ``tb_host_top``, group ``registers``
   * - H2
     - A read at 7.5 MHz whose SCLK edge falls just before a reg_clk edge.
       MISO changes 66.7 ns after the rising edge, below the 67 ns minimum
       of the SPI timing table.
     - low
     - None in the design. The minimum is two reg_clk periods (66.7 ns),
       and the SPI timing table and erratum E1 now give 66.7 ns.
     - ``tb_host_top``, group ``registers``
   * - S1
     - Venue X has no recovering slot, so a per-venue count of flagged
       slots reads 0. Instrument K has ``E = 1000``, 1001 to 1199 pending
       and LIST_CAP 200. One packet carries K's update 1200 at message
       index 7 and K's snapshot ``S = 1200`` at index 8. The snapshot is
       accepted about 10 cycles after the update, before the update
       decides, finds the count at 0 and is dropped. The update then
       declares the gap and sets the flag. K waits a whole snapshot cycle,
       while the reference model, which decides in merge order, sends the
       snapshot.
     - high
     - No count is kept. Every snapshot is an ordinary engine operation,
       decided in merge order, and it takes its slot from the table of
       recent decisions, so it sees the flag that the update set and is
       sent with ``S + 1 = E`` (*Specification*, section Snapshot
       recovery).
     - session ``snap_same_packet`` (passes in CI), engine testbench run
       ``snapshot_rows`` (snapshot right behind the list-cap update and
       behind an expiry), engine case
       ``murphi-snapshot-behind-gap.txt``, the Murphi pipeline model
       (snapshot that finds the flag only in the table of recent
       decisions, two planted bugs) and protocol model (snapshot right
       after a list-cap declaration)
   * - S2
     - A read at edge k and a write at k + 1. The margin is ``tEN(min)``
       less 2.37 ns. With the enable in the fabric ``tEN(min)`` was
       3.77 ns (1.40 ns of margin). With the enable register in the I/O
       cell it is about 2.44 to 2.85 ns, which leaves 0.07 to 0.48 ns,
       resting on the assumed ``tCHZ`` and skew. The budget of four beats
       a message also understated the load. The engine issues about six
       beats a message against 11.25 state_clk cycles a message at
       8 M messages/s.
     - medium
     - The DQ output enable is a register in each pin's I/O cell, beside
       the ODDRX1F and IDDRX1F on the same clock and reset. The controller
       spends an idle bus cycle between a write beat and a following read
       always, and between a read and a following write when the routed
       budget row for it is below 0.5 ns. Write-backs may be grouped to
       pay the idle cycle once a group, and the table of recent decisions
       must still cover every write that is held back. The SRAM bandwidth
       budget is restated with the idle cycles.
     - I/O delay run with the routed enable on the release commit,
       ``rates_full`` at 8 M messages/s with the idle cycles, the engine
       ceiling run repeated, and the idle-cycle check of the SRAM model in
       ``tb/sim``, which the 1.0 controller fails (``runs/io-delays.md``,
       ``runs/rates-full.md``, ``runs/rates-margin.md``)
   * - S3
     - A gap at 100 to 104 is declared and the flag set, and updates then
       run to 140, so ``E = 141``. Snapshot ``S = 140`` leaves as an update
       with sequence 140, and the shard carries 139, 140, 140, 141. With
       ``E = 141``, 150 to 155 pending and ``S = 152``, the notice
       ``(141, 12)`` promises 153 next, but the snapshot with 152 comes
       first.
     - medium
     - The snapshot is its own record kind (4), the state after ``S``,
       outside the sequence rule. After a snapshot notice ``(F, L)`` the
       snapshot with ``S = F + L - 1`` comes next, then update ``F + L``
       or the pending run. The invariant checker and the reference model
       treat kind 4 on its own, and it counts as a message out in the
       accounting identity.
     - sessions ``snap_equal`` and ``snap_expiry`` (pass in CI) with the
       invariant checker and the model compare, the planted bug "snapshot
       sent as an update" in the Murphi protocol model, engine case
       ``murphi-snapshot-flush.txt``
   * - S4
     - Line 1 is down. On line 0 the packet carrying K's update 77
       (``E = 77``) is skipped by the reorder timeout and arrives late. The
       rule sends ``(77, 1, late)``, sets ``E = 78`` and discards 77. K's
       book misses update 77, but the flag is clear, so every later
       snapshot of K is discarded.
     - medium
     - Every notice that stands for lost or discarded content sets the
       flag while recovery is enabled for the venue: timer expiry, list
       cap, full timer queue, state loss, a late update with ``s = E`` and
       a late new key. A shard move and a snapshot notice do not
       (*Processing rules*, section Snapshot recovery).
     - session ``snap_late`` (passes in CI), engine case
       ``murphi-snapshot-after-late-notice.txt``, the late notice in the
       Murphi protocol model and its planted bug "flag not set by a late
       notice"

Release 1.2
-----------

Release 1.2, which runs the pending-list walks beside the sequencer, was
reviewed in the same way from the requirements, the plan with its new
section and the 1.1 specification and rules, before its RTL. W1 to W5 are
the faults that review showed, each fixed in the plan and in
*Specification*, section Release runs beside the sequencer. V1 to V3 were
found while that section was written. The covers below name the tests
of release 1.2 that were written and run. The pipeline
Murphi model's planted bugs are those of ``make model-planted`` on commit
29725d3, and each is caught. The engine testbench's ``walks`` test (engine
commit f99a7ec) passes with the RTL of release 1.2 and catches the three
faults that its run plants. ``tb_walker`` and ``tb_reserve`` are the pool
and output testbenches of the walker and the reserved blocks. The
``walk_*`` sessions pass on the release 1.1 RTL (ce73c85). On the first
integration (commit 4e92a19, the RTL of af335fb) ``walk_snap_flush`` and
``walk_timer_full`` failed, and on f4dbce6 every CI session passes. Beside the rows below, the ``walks`` test and ``tb_walker`` cover an
uncorrectable link word met by the walker, and ``tb_reserve`` a reset of
either domain while blocks are open. ``walk_reset_state`` and
``walk_reset_tx`` do not put a reset in the middle of a walk, because the
generator keeps every reset clear of the walks: the first completes its run
before its reset, and the second requests its walk after the pulse, while
the output queues are still flushing. Sessions ``reset_state_in_walk`` and
``reset_tx_in_walk`` assert a reset of either domain while a walk of 252
records is open, with 143 records in its block, placed there by the
testbench. Both pass on f4dbce6. ``reset_tx_in_walk`` had stopped on the walker's
own check of fills, which failed a fill still presented while a tx_clk
reset held ``block_open`` low. The specification lets such a fill wait, so
the check now fails only a fill for a shard whose block has not opened
since its last close.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - New keys A and B share home slot ``h``, B seven places behind A in
       the ring, and both read ``h`` empty. A is inserted at ``h``, the
       next six operations decide, and in the same 60 cycles walks on
       shards 1 and 2 complete. A table of 8 that also held completions
       keeps the six decisions and the two completions, so B no longer
       sees ``h`` taken and writes over A. A's next update finds no slot
       and leaves with FIRST, a break without a gap notice.
     - high
     - Completions keep their own entries, one for each walker context,
       looked up with the table and held until 8 decisions have followed
       them. A context with a held entry waits before it completes (see
       V1). A completion also hides the table entries of its key and
       slot, which the pipeline model showed to be needed once an entry is
       released early (its finding 3).
     - pipeline Murphi model's planted ``completion-in-table``, caught at
       139,988 states; the ``walks`` test's rings of two completions on a
       shared home slot; the engine testbench's ``pushes_insert`` test,
       which runs ``murphi-completion-pushes-insert.txt`` and passes; the
       engine testbench's ``hide`` test (``murphi-stale-walk-entry.txt`` at
       every offset of the case), which fails on an engine copy without the
       hide
   * - W2
     - K on shard 0 has a fill with 100 records pending, walked in 300
       cycles or more. K's next update is accepted 9 cycles later, with J
       of a later timestamp right behind. In order, K's update holds the
       sequencer about 290 cycles and J, on idle shard 2, is written 2.1 us
       after its release time. If J decided first and shared shard 0, the
       shard would carry the fill, the run, J and then K's update, out of
       timestamp order.
     - high
     - Decisions stay in acceptance order. The same-key wait holds the
       sequencer, is counted in SAME_KEY_WAITS and is a listed cause of
       lateness, so walks must be short.
     - sessions ``walk_hot_next``, ``walk_two_shards``,
       ``walk_shard_move`` and ``walk_snap_flush``, each compared with the
       model; ``tb_reserve``, which checks every shard record for record
       against the order of release 1.1 with records behind open blocks;
       the rate sessions' report of the waits and the lateness they cause
       (``rates.py``); the pipeline Murphi model's planted
       ``no-same-key-wait``, caught at 4,520 states; the engine
       testbench's ``update_during_run`` test, which runs
       ``murphi-update-during-run.txt`` and passes
   * - W3
     - K's run of 199 words on slot ``X`` is walked over about 1,200
       cycles, and K's entry has left the table. Beat 0 of ``X`` takes a
       double-bit error, and M keeps ``X``, recovers into it and requests a
       sweep of ``X``. The sweep frees K's words, so records already sent
       count again as discards, the walker frees them a second time onto
       the free list, and K's completion overwrites M's slot.
     - high
     - At the end of a scan a slot with an open walk counts as taken by
       another key, as a table hit does, so no insert, recovery or sweep
       request lands on it before its completion.
     - the ``walks`` test's double-bit error in beat 0 of a slot whose walk
       is open, with its planted fault caught; the pipeline Murphi model's
       planted ``walk-slot-free``, caught at 15,209 states
   * - W4
     - With 2,047 of 2,048 words in use, K's fill releases 150 words. If
       they were freed at the completion, M1 would take the last word and
       M2 be discarded as POOL_FULL, where release 1.1 and the model keep
       M2 pending. K's run leaves 160 records, so a timer pushed at the
       completion comes 153 cycles or more after its decision. N decides
       10 cycles after K and pushes first, so at expiry N's notice leaves
       ahead of K's, and with one free timer entry reason 5 moves from N to
       K.
     - high
     - The decision reserves its timer entry, or finds the queue full, at
       its decision. The completion fills the entry in or voids it, and a
       reason-5 notice and its run are written inside the same block. An
       insert that finds the pool full while a walk is open waits for that
       walk's frees, counted in POOL_FULL_WAITS.
     - sessions ``walk_pool_full`` and ``walk_timer_full``, each compared
       with the unchanged model; the ``walks`` test's pool-full wait (W4
       A), with its planted fault caught; ``tb_gap_timer``'s late, racing
       and void fills and a full queue at the reservation
   * - W5
     - The sweep waits in every cycle with a link write. A beat-0 sweep of
       199 words needs (1,028 + 99.5) x 5 / 4 = 1,409 cycles. Four runs of
       199 words freed word by word during it add 796 cycles, about 2,205
       in all against the limit of 2,112, and sustained fills can hold it
       without bound, so a third loss is refused and its list stays in the
       pool in no counter.
     - medium
     - A walked stretch is freed as one chain, one link write and a splice
       onto the free list, and both yield to the sequencer and the sweep,
       so walks never hold the sweep. The bound of release 1.1 stands,
       (1,028 + N / 2) x 5 / 4 + 10 cycles, 1,453 for 252 words
       (*Specification*, section Pool sweep).
     - ``tb_walker``'s sweeps during back-to-back runs of LIST_CAP - 1
       words (199 words, 1,093 cycles against 1,419) and during
       back-to-back short walks (60 words, 1,057 against 1,333), and its
       four contexts at once beside inserts, which check the chain frees
       and the free list
   * - V1
     - Context 0 completes walk Y, and its entry is held for 8 decisions.
       The next decision requests walk Z on shard 0, which ends before 8
       more decisions and waits for the held entry. The decision after it
       needs context 0 too and holds the sequencer, so no decision follows
       Y and the engine stops for good.
     - high
     - When the oldest undecided operation waits for a context whose
       completion waits for its held entry, every operation in the ring
       that read before that entry's write reads afresh, and the entry is
       released (*Specification*, section Completion).
     - pipeline Murphi model's planted ``no-reread-for-held-entry``,
       caught at 53,396 states (pipeline stuck); the ``walks`` test's held
       completion replaced with a re-read, with its planted fault caught;
       the engine testbench's ``walks_back_to_back`` test, which runs
       ``murphi-walks-back-to-back.txt`` and passes
   * - V2
     - A WALK_DROP of a one-word list ends a few cycles after its decision.
       If its completion took the SRAM write path ahead of its own
       decision's write-back, still waiting behind earlier write-backs,
       that write-back would land last and leave in the SRAM the list of
       the decision, whose word is already free.
     - medium
     - A completion goes ahead of decision write-backs but never ahead of
       the write-back of the decision that requested its walk.
     - pipeline Murphi model's planted ``completion-before-write-back``,
       caught at 9,805 states; the engine testbench's ``flush_write_back``
       test, which runs ``murphi-completion-behind-write-back.txt`` and
       passes since 61fb4cf (the walker sets a declaration's recovery flag
       by the venue of the list's head); its ``drop_write_back``
       test, a drop of a one-word list behind 0 to 7 inserts and just
       before three completions of other shards, which passes. Neither
       reaches the order that V2 forbids in the built engine, whose drop
       decision writes nothing and whose flush waits for its block
   * - V3
     - The timer queue holds 1,023 entries. K's fill empties its list, but
       its decision has reserved an entry, now void. N decides right after,
       finds the queue full and its walk declares reason 5, where release
       1.1 and the model push N's timer.
     - medium
     - The queue is judged full on the entries that hold a timer, and a
       void entry never counts. A push or reservation that is full only
       with the open reservations counted waits for a completion. The
       queue has 2,048 places, so void entries and open reservations have
       places beyond the 1,024. See *Specification*, Gap-timer entries.
     - session ``walk_timer_void``, which fails on commit a127aa7 (the
       spare instrument's push leaves as a reason-5 declaration) and
       matches the model after the fix; ``tb_gap_timer`` phases 10 and 11
