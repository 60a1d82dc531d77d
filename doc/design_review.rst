Dundalk-DMA design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. The later changes that
the interface note and the unit contract settled had the same review. Each
finding below was fixed in the plan or the specification, and each serious one
names a run, assertion or flow step that fails without its fix.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The host stops reading one ring. That stream's slots fill, its next beat
       waits at the head of the shared FIFO, and within about 80 ns
       ``det_tready`` is low for all streams. A failed descriptor read did the
       same, for good.
     - Serious
     - Admission at the first beat reserves ring room for the fragment, its
       table and trailer, and drops it whole otherwise. A failed or timed-out
       read puts the stream in error and its slots are drained. Slots are
       shared without fixed shares.
     - ``ring`` (a full ring while the other streams go on), ``errors``
       (failed completion)
   * - 2
     - One-beat fragments need a write and a read-back of the single-port
       table macro each, so at most 0.5 fragments per cycle. Closing 16-entry
       blocks of eight streams stalled the FIFO head for 528 cycles against
       the link's 491 per event.
     - Serious
     - Two entries per macro word with the odd entry in a per-stream register.
       The new block's start is known at closure, and table and trailer beats
       are built from the macro in free port cycles.
     - ``short`` (rate of the specification's table), ``closing``
   * - 3
     - Streams writing the same window beat in turn load one bank with eight
       writes. The read of a slot just marked complete overtakes the trailer
       still queued for that bank, and the ring gets stale bytes.
     - Serious
     - A slot is readable only when its pending-write count is zero.
     - ``backpressure`` (equal fragments at equal ring offsets), assertion in
       the stream buffer
   * - 4
     - In HALF with traffic, ``apb_rst_n`` alone returns the rate to FULL and
       the muxes switch under running Gen4 and 10G traffic. The read offset
       returns to 0, so the engine sees free space over unread data.
     - Serious
     - Rate and ring setup are reset by ``pcie_rst_n`` only. ``apb_rst_n``
       resets the bus interface and the interrupt state.
     - ``reset_mid`` (``apb_rst_n`` alone in HALF)
   * - 5
     - A fragment declares 600 bytes and ends after 400. Its first windows are
       already merged with the previous fragment and written, so it cannot be
       removed, and every later table entry is misplaced. A detector reset
       alone leaves open fragments the same way.
     - Serious
     - Fragments are dropped only whole at their first beat. A length error
       closes the fragment at its declared length (surplus cut, zeros filled,
       error bit in its entry). A detector reset closes every open fragment
       that way.
     - ``errors`` (short and long fragments), ``reset_mid`` (``det_rst_n``
       with four fragments open)
   * - 6
     - The mux's leg-to-leg enable path is neither timed nor synchronized. The
       10G to 25G falling-edge relation comes within 0.5 ps in 1,000 cycles,
       and as asynchronous clocks the enable flop is a one-flop synchronizer
       behind logic.
     - Serious
     - The other leg's enable and the select are combined first and pass a
       two-flop chain on the leg's clock. Leg-to-leg paths are bounded by
       ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - Timing sign-off (crossings in every mode), switch simulation
   * - 7
     - About 19 ps of pin wire and three LVT gates (AND2, OR2, scan AO22) take
       about 120 ps before the root, which leaves 230 ps for a tree that
       measured 300 ps at this size.
     - Serious
     - The scan leg joins the combining gate (AND2, then OR3). Mux gates and
       clock buffers are SLVT, and the tree is routed on M5 and above.
     - Trial clock tree, clock report script
   * - 8
     - The macros alone give 1.2 W/mm2 over the core and 3.2 W/mm2 over the
       stream-buffer column. With one feed point per bump, a measured 2.7% at
       1.6 W/mm2 scales to about 2.6% with cell power, over the 2% limit.
     - Serious
     - Each bump is modelled as the strap points under a 16 um pad, a bump
       sits over the stream-buffer column, straps come from an IR run with the
       macro currents, and the grid aims at 1.5%.
     - IR run of the first floorplan, then sign-off's IR check
   * - 9
     - A fragment at offset 20 is padded to 32, completing one beat, while
       the next fragment's first beat is also complete. Two beats are due in
       one cycle.
     - Minor
     - The merge may emit two beats of one stream in a cycle, in consecutive
       banks.
     - ``short`` (starts at lanes 17 to 31)
   * - 10
     - A beat reaches the port three cycles after its ready, so a window that
       opens at the ready's rise holds at most 253 beats and the figure cannot
       reach 1000. It also says nothing of the input rate.
     - Minor
     - The window starts at the first request beat after prefetch. The run
       also prints the data beat and detector beat rates.
     - ``workload``
   * - 11
     - An AND2 with 23 fF at SS rises in 81 ps and falls in 72 ps, so a 1 GHz
       high phase is 491 ps with no switch at all, and the phase rule has no
       margin.
     - Minor
     - The switch simulation uses zero-delay cells and 50% sources, so only
       the hand-over can shorten a phase. Gating and pulse-width checks cover
       the gates.
     - Switch simulation
   * - 12
     - The channel between the stream-buffer pairs is about 15.7 um at the
       plan's numbers and falls under 14 um if the cell area comes in 3% lower.
     - Minor
     - Recompute at the first synthesis, and place the pairs side by side if
       it falls under 14 um.
     - Floorplan check in CI

Review of later changes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A descriptor read times out and its tag is freed. The stream is re-armed,
       the tag carries a read for another page, and the old completion comes
       back and is taken for the new read. Writes then go to a page that the
       stream does not own.
     - Serious
     - A timed-out tag stays quarantined until its completion arrives or
       ``pcie_rst_n``, and that completion is discarded. Entering error
       quarantines every open read of the stream.
     - ``errors`` (time-out, late completion, re-arm), message model
   * - 14
     - On a one-page ring the open block holds most of the ring. The next
       fragment of the same event fits the block's size limit but not the
       ring's room, so it is refused, the block stays open and unpublished,
       the host frees nothing, and the stream stops.
     - Serious
     - A fragment refused for ring room still closes its stream's open block.
     - ``ring`` (refused fragments on a one-page ring), message model
   * - 15
     - The east output budget of 320 ps was counted from the output flop's
       clock pin. With propagated clocks it counts from the ``pcie_gen5_clk``
       pin, and about 285 ps of insertion leaves nothing for the flop and
       buffer.
     - Serious
     - Insertion, clock-to-output and buffer must fit 320 ps together. The
       core mux sits toward the east edge, and the east port flops may be
       clocked early within the skew limit.
     - Clock report script, timing sign-off
   * - 16
     - An asynchronous reset assertion reaches state that outlives it. A
       ``det_rst_n`` in mid-traffic clears the detector side's Gray write
       pointer at once, the core side samples it in mid-change, and stale
       FIFO entries are read into blocks that the reset keeps.
     - Serious
     - Assertion is synchronized wherever state survives, and asynchronous
       forcing is used only on port valid and ready. The published pointer
       holds in reset and drops to zero only once the core side holds.
     - ``reset_min`` (``det_rst_n`` at offsets across a transfer), four-state
       reset simulation
   * - 17
     - In SHIFT a functional clock parked high gives its enable chain no edge.
       The falling-edge flop keeps the enable high, the AND2 passes a constant
       high, and the OR3 blocks the scan clock.
     - Serious
     - Each enable is the falling-edge flop's output ANDed with inverted
       ``scan_mode``, so the leg closes in SHIFT without a clock edge.
     - Scan shift simulation (clocks parked high and low)
   * - 18
     - In HALF with traffic, ``pcie_rst_n`` alone resets ``RATE``, the
       detector mux switches to 25G, and beats still sent on 10G are taken on
       the wrong clock.
     - Serious
     - After ``pcie_rst_n``, ``det_tready`` stays low until ``RATE`` is written
       and both muxes have finished their hand-over.
     - ``reset_mid`` (``pcie_rst_n`` in traffic in HALF)

Review of the east port timed from the clock pins
-------------------------------------------------

The change for release 1.1 times the east port from the clock pins in FULL
and HALF and clocks the east port registers from an early branch. Cases 19
to 23 came with the work request. Cases 24 to 27 came from a reviewer who
had no part in the change and worked the rewritten plan with the figures of
release 1.0. Case 28 was found while the branch was first built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - East input hold from the pin cannot be avoided by early clocking. A
       register on the mux output still sees the pin-to-root delay, and the
       skew limit keeps the east registers near the rest of the tree, so
       each east input needs about 150 ps of delay at FF.
     - Serious
     - Every east input carries hold delay from hold repair, sized in FULL;
       the two legs of the core mux give the same hold, so HALF needs no
       more. 1,327 delay cells (125.6 um2); input setup at SS keeps +8.1 ps
       with the delay in.
     - Sign-off input hold and setup in FULL and HALF at every corner; the
       hold-buffer table (class ``port_input/east``)
   * - 20
     - 220 ps is not one figure for every east output. ``pcie_rq_tvalid``
       and ``pcie_cpl_tready`` pass the reset-forcing gate after their
       registers, and the derate moves clock-to-output and the buffer.
     - Serious
     - Sign-off's output setup from the pin decides. Each east output
       register's insertion is reported against 320 ps (FULL) or 640 ps
       (HALF) less its own derated output path.
     - Sign-off output setup; the clock report's east check, which fails on
       a copy with the branch delayed
   * - 21
     - The hand-off Liberty gives each clock pin one range over all its
       registers. A top that balances the core pins by it makes the block's
       pin lead the controller by 200 to 300 ps, and east input setup fails.
     - Serious
     - The views are checked by the east port arcs (clock-to-output at most
       320 ps at SS in FULL and 640 ps in HALF, no positive input hold
       requirement from the pin), and the integration notes say that the top
       aligns the core clock pins with the controller's clock.
     - The hand-off east arc check and its failing input
   * - 22
     - In SHIFT the branch keeps its lead, so a scan link from an east
       register to a later leaf fails hold.
     - Minor
     - The branch takes its clock from a copy of the core OR3 whose scan
       input is delayed, so in SHIFT it arrives at the core tree's mean;
       remaining links are repaired and counted.
     - Sign-off SHIFT hold; scan shift simulation; the hold-buffer table
       (class ``scan_link/leaves_east_branch``)
   * - 23
     - Skew taken with a late derate at the latest register and an early one
       at the earliest reads about 81 ps on the release 1.0 tree, against the
       clock report's 67.7 ps.
     - Minor
     - The specification (Clock trees) states once how insertion and skew
       are measured, and the clock report follows it. Derates between two
       branches are left to sign-off's slack, with the common path credited.
     - The clock report, and its failing input with one leaf delayed
   * - 24
     - The head-delay rule and the output budget leave no room: with the
       main tree's latest register at 320 ps, skew puts the branch at 240 ps
       or later, and the output path of about 85 ps then misses the 320 ps.
     - Serious
     - The main tree is made faster instead (clock gates moved to the middle
       of their registers, a stronger OR3 and stronger tree buffers), and the
       branch gets no head delay unless the skew asks for it.
     - The clock report (core skew and the east check); sign-off output
       setup
   * - 25
     - Nothing builds the fast output path. The layout's east outputs had an
       SDFHx1 flop and an HB1xp67 delay cell as port driver, about 195 ps.
     - Serious
     - The flow sets every east output register to the fastest scan flop and
       its port buffer to a strong SLVT buffer, both held against repair.
     - Sign-off output setup; the clock report's east check
   * - 26
     - The clock report's slew limit was 60 ps at every corner, stricter than
       the specification's 75 ps at SS, so a compliant tree would fail.
     - Minor
     - The report takes the specification's limit for each corner.
     - The clock report, and its failing input with a weak leaf buffer
   * - 27
     - The integration notes still told the top to balance its tree to the
       Liberty insertion and not to time the east port from the pin.
     - Minor
     - The notes are rewritten for the pin-timed east port.
     - Reading of the integration notes against the hand-off SDC
   * - 28
     - In SHIFT the ports count from the mean clock arrival. The branch leads
       that mean by about 45 ps at SS, so an east output's hold in SHIFT asked
       for delay cells on the output path that cost its FULL setup from the
       pin 10 to 20 ps.
     - Serious
     - The branch's OR3 copy delays its scan input only, so that the branch
       meets the mean in SHIFT and keeps its lead in FULL and HALF.
     - Sign-off output hold in SHIFT and output setup in FULL

Review of the idle flush
------------------------

Release 1.2 adds the idle flush as an ECO on release 1.1's routed database.
Cases 29 to 33 came from the review of the change's plan. A second review
worked cases 34 to 36 through the new sections of the notes and the
specification, partly in simulation on a patched copy of the RTL. Release
1.2 fixed case 34 on one of its two routes only, and release 2.0 closes the
other at its cause (Review of release 2.0). Case 36 is documented and not
changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The timer fired a tick early. With N = 1, a last beat in cycle 255 and
       the shared tick in cycle 256 gave a flush one cycle after the beat. A
       request at the N-th tick comes 256 (N - 1) + 1 to 256 N cycles after
       the beat, not in the stated window.
     - Serious
     - A tick raises the request when it finds the count already at N or
       more. The count saturates at 255, and a beat in a tick's cycle clears
       it.
     - ``closing`` at N = 1 with the last beat at both tick phases, and at
       N = 255 once
   * - 30
     - The trigger either stalled the FIFO or lost the flush. A request held
       as a level while a fragment is paused keeps the pending flush set, the
       flush item injected and the ingest ready low, so ``det_tready`` falls
       for every stream. A one-cycle request when the count reaches N is lost
       after a disable, a new N and a re-enable with the count already past N.
     - Serious
     - A requested bit per stream, set with the request and cleared by the
       stream's next beat. The request needs the count at N or more, N not 0,
       the stream enabled and not in error, its block open and the bit clear.
     - ``closing`` with a pause in mid-fragment, and with a disable, a new N
       and a re-enable
   * - 31
     - An idle-flush run would be the bench's thirteenth. The bench has
       twelve runs, sign-off's most, and an extra bench does not count at a
       release, so the new logic's coverage, mutants and gate simulation
       would rest on runs that never write ``IDLE_FLUSH``.
     - Serious
     - The cases are folded into ``closing``, every run stays under 40 s
       together, and the release 1.1 testbench, unpatched, runs on the
       changed RTL and on the ECO's netlist.
     - Sign-off's bench, gate simulation, coverage and mutants on the ECO's
       configuration; the release 1.1 testbench on the changed design
   * - 32
     - New flops off the scan chains failed the floorplan and scan check.
       Synthesis maps every flop to one with a scan twin, and the check fails
       on any plain flop outside the clock muxes, so the new flops would
       fail it as plain flops. On the tree stage of the base layout the check
       never sees the ECO.
     - Serious
     - The new flops are scan flops spliced into chains on their own clock
       leaves, fed from the scan enable tree, with the chains still
       balanced. The check and the scan shift simulation run on the ECO's
       final database.
     - The floorplan and scan check and the scan shift simulation on the
       ECO's layout
   * - 33
     - The timer could start requests during a rate change. With N = 8
       (about 2.1 us in FULL) and a block open, software stops the
       aggregator, sees the request port idle and writes ``RATE.HALF``. The
       timer's padding, table, trailer and pointer post then leave during the
       hand-over or the retraining, when the east port registers get no clock
       edge.
     - Serious
     - Before writing ``RATE``, software flushes every stream and waits for
       ``STATUS[3]`` to read 0 and for the pointer post. The interface and
       integration notes state it.
     - ``switch``, whose procedure flushes every stream before each ``RATE``
       write; the interface note (Resets and rate changes)
   * - 34
     - A timer flush published the block that an error had lost. Stream 2
       (``RING_LOG2`` 5, N = 8) had 224 bytes in its open block and a
       fragment paused after a first beat that completed the 256-byte
       window, when its descriptor read timed out. After ``CLEAR_ERROR``,
       ``STATUS.ERROR`` fell as soon as the stream buffer held no slot of the
       stream, while the front still held the block open and its re-arm
       waited for the fragment's end. The timer fired at core cycle 2926,
       the block posted ``WR_PTR`` 800 over ring bytes 0 to 255 that were
       never written, and the next block posted 192. A close armed before
       the error (N = 1, ``TIMEOUT`` 100, request at cycle 1134) outlived it
       the same way. With the block's data off a window boundary it was
       drained, but it took a sequence number, so the first block after the
       re-arm carried sequence 1.
     - Serious
     - Release 1.2 fixed the first route. Its timer raises no request while
       the stream's re-arm waits. The second route was too large for an ECO
       of at most 1,000 cells, so release 1.2 needs a software wait before
       ``CLEAR_ERROR``, and the block still takes a sequence number.
       Release 2.0 closes the second route at its cause. The write engine
       ends a re-arm only once the front's discard has reached the stream
       buffer, so ``STATUS.ERROR`` holds until the lost block is gone, and a
       block's number follows the stream's last posted block (cases 37 and
       38). The software wait is gone.
     - The first route by ``closing``, with a failed read, a fragment paused
       across ``CLEAR_ERROR`` and ``ENABLE`` and no post for three ticks
       while the re-arm waits, which fails on a copy of release 1.2's RTL
       without the re-arm condition. The second route by the lost-block
       cases of ``errors`` (Testbench, Blocks lost to an error), each of
       which fails on release 1.2's RTL
   * - 35
     - The rate-change flush overtook fragments in the ingest FIFO, since
       injected items go ahead of FIFO beats. With the east port held, a
       ``FLUSH`` closed the block of the fragment in progress at core cycle
       1812, and the FIFO's next fragment opened a new block at 1813. With
       N = 0, as on release 1.1, ``STATUS[3]`` read 1 on all 20 reads over
       the next 20 us, so the step never ended. A stream in error with its
       block open never gets the post that the step waits for.
     - Minor
     - The documents are fixed. The request stream goes idle, which empties
       the FIFO, before the ``FLUSH`` writes, and only streams whose
       ``STATUS[0]`` reads 0 and ``STATUS[3]`` reads 1 are flushed.
     - ``switch``, which follows this procedure
   * - 36
     - The idle count runs while the front is stalled. With N = 1 and the
       east held until the FIFO filled, stream 0's request came at core
       cycle 1390 with its beats still in the FIFO. The block closed after
       the fragment in progress (cycle 3046), and the FIFO's next fragment
       opened a new block (3047). Any east stall of more than 256 (N + 1)
       cycles, 0.5 us in FULL for N = 1, closes every open block.
     - Minor
     - None in the RTL. The count is of ticks since the block builder last
       took a beat of the stream, as specified. The interface note's Idle
       flush now says so, and Accesses that meet has a row for a stall
       longer than the window.
     - The interface note (Idle flush, Accesses that meet)

Review of release 2.0
---------------------

Release 2.0 is a new base layout with release 1.2's idle flush in the RTL,
case 34 fixed at its cause and spare cells for metal-only ECOs. One reviewer
worked the plan's cases, 37 to 39. A second worked concrete cases through the
changed RTL, five of them in simulation, and found no serious case. Cases 40
to 45 are that review's, and none of them needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - Drained blocks still took sequence numbers. Stream 1, enabled at
       start-up, queues blocks 0 and 1 behind its first descriptor read and
       holds block 2 open. The read fails and nothing is published, yet the
       front's number only counts up, so the first block after the re-arm
       carries 2. A close that fires in error takes one too, and restarting
       at 0 would be wrong for a stream that had published blocks.
     - Serious
     - A block's number is one more than that of the stream's last block
       whose pointer post was sent, or 0. The write engine counts the posts
       of each stream, and the re-arm loads that count into the front, as
       it loads the write position from ``WR_PTR``.
     - The lost-block cases of ``errors`` (Testbench, Blocks lost to an
       error), among them the failed first read behind queued blocks, and
       the corrected reference model
   * - 38
     - Without the software wait, the next fragment published the lost
       block. In case 34's setting software writes ``ENABLE`` 0,
       ``CLEAR_ERROR`` and ``ENABLE`` 1 at once. The engine ends its re-arm
       because no slot of the stream is buffered, the next fragment's new
       event closes the lost block, and the engine, out of error, posts
       ``WR_PTR`` over a drained window. The rest of the paused fragment is
       written past ``WR_PTR``.
     - Serious
     - The write engine ends a re-arm only once the front's discard has
       reached the stream buffer, so ``STATUS.ERROR`` holds until the lost
       block is gone. Meanwhile the stream's fragments are dropped and
       counted in ``DROP_COUNT``, and none opens a block.
     - The lost-block cases of ``errors`` (Testbench, Blocks lost to an
       error), among them the next fragment right behind the paused one,
       each of which fails on release 1.2's RTL
   * - 39
     - No spare cell could serve the east port. The islands skip the east
       band, so the nearest was about 47 um from the edge, and a spare flop
       on the main tree arrives up to 72.9 ps after the east branch's
       earliest register, against a least east register margin of +19.1 ps
       (+13.2 ps on ``pcie_cpl_tready``).
     - Minor
     - A small spare group in the east band for each half of the edge, with
       its flops on the east branch.
     - The specification's spare table (Spare cells), and the floorplan
       check's spare count (``check-spares``, which fails with an island
       removed)
   * - 40
     - ``STATUS.ERROR`` reads 1 on a stream that was never in error. A
       disabled, healthy stream with a paused fragment reads ``STATUS`` 0x9
       (error 1, cause 0) after ``CLEAR_ERROR`` until the fragment ends, and
       only ``det_rst_n`` clears it if the aggregator never ends it. The
       interface note's Error state and its row for ``CLEAR_ERROR`` with
       ``ENABLE`` did not say so.
     - Minor
     - The interface note states that every ``CLEAR_ERROR`` holds
       ``STATUS.ERROR`` at 1, with cause 0 on a stream not in error, until
       the open fragment ends, and the row points to Error state.
     - Not covered by a test. A case in ``errors`` that writes
       ``CLEAR_ERROR`` to a disabled stream with a paused fragment and reads
       error 1 and cause 0, then 0 after the fragment ends, would cover it.
   * - 41
     - A second ``CLEAR_ERROR`` while the first discard is still in the
       pipeline (another stream's 4 KB length-error fill holds the emitter
       for about 126 cycles) queues a second re-arm item. The first discard
       then arrives, so the re-arm can end before the second discard. That
       is harmless, but the specification's row read as the second item's
       own discard.
     - Minor
     - The specification's row (Errors and re-arm, Orders of events) says
       that the re-arm ends at the first discard that reaches the stream
       buffer after the last ``CLEAR_ERROR``, and why that is harmless.
     - Not covered by a test. An assertion that no beat of the stream
       reaches the stream buffer between a re-arm's end and a pending
       item's discard would cover it.
   * - 42
     - "No beat of the lost fragment is written" was stronger than the
       design. In case 34's layout the paused fragment's first beat
       completes a window, and that slot is sent before the error. A go on
       ready in the sender also wins over the error check, so a write that
       has not started can still start in the first cycle in which
       ``STATUS.ERROR`` reads 1.
     - Minor
     - The specification and the interface note state that no beat that
       reaches the block builder after the error entry is written, and that
       a write whose first beat leaves by the cycle after the error entry
       still completes, past ``WR_PTR`` and never published. No RTL change,
       since an error check before the go would sit on the east request
       path, the block's tightest.
     - The lost-block cases of ``errors`` (Testbench, Blocks lost to an
       error), in which no data write of the stream may come from the error
       until the first fragment after the re-arm
   * - 43
     - Sequence numbers wrap after 65,536 posts. The engine's count and the
       front's copy are both 16 bits and wrap together, so they agree, but
       "or 0 if no post has been sent since ``pcie_rst_n``" holds only
       modulo 2^16.
     - Minor
     - The interface note (Error state) states modulo 2^16 once.
     - Not covered by a test. An assertion that, for a stream not in error,
       the front's open-block number equals the engine's count plus the
       closed blocks not yet posted, modulo 2^16, would cover it.
   * - 44
     - A rate change while a re-arm waits. With ``ENABLE`` written right
       after ``CLEAR_ERROR``, step 1 of the rate-change procedure ends the
       lost fragment, the re-arm ends and the engine sends up to four
       descriptor reads at once. A ``CLEAR_ERROR`` or ``ENABLE`` written
       later in the procedure does the same during the hand-over. Release
       1.2 has the same exposure, which the dropped wait makes more likely.
     - Minor
     - The interface note (Resets and rate changes) asks every stream
       re-armed before step 2 to read ``STATUS.ERROR`` 0 first, and allows
       no ``ENABLE`` or ``CLEAR_ERROR`` between step 1 and ``RATE.READY``.
     - Not covered by a test. A case in ``switch`` that writes
       ``CLEAR_ERROR`` with ``ENABLE`` on a stream with a paused fragment
       before the procedure, and checks that no request beat appears after
       step 2, would cover it.
   * - 45
     - The reference model missed two re-arm outcomes. It numbered blocks
       the old way, and it did not count a lost fragment that ``det_rst_n``
       cuts short (``LENERR_COUNT`` reads 1 against the model's 0). A model
       that re-arms when it polls ``STATUS.ERROR`` also drops a fragment
       taken after the re-arm has ended.
     - Minor
     - The model loads the number from the last post, counts the cut
       fragment and re-arms at the re-arm's end.
     - The lost-block cases of ``errors`` (Testbench, Blocks lost to an
       error). The ``det_rst_n`` case checks ``LENERR_COUNT`` against the
       model, and every case reads the model's drop count

Cases found in release 2.0
--------------------------

These cases were worked through release 2.0's RTL and documents after its
release. Each serious one was fixed at its cause in the RTL, and each test
below fails on release 2.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - 46
     - One stream of one-beat fragments at S = 9 to 12. The table-window
       guard counted every first beat ahead in the front as a close, so at
       two blocks a window each fragment held the next for a cycle: the west
       port stalled 49% of the detector cycles in FULL at S = 12, and 2.3%
       at S = 10. The same guard lost the close decided in stage 2 while the
       builder stalled, so short blocks behind a held east port could open a
       block over an unread table at S = 12.
     - Serious
     - The guard waits in stage 2 and counts a close only for a beat that
       closes the open block (the specification, Block builder).
     - ``make bench-streams``, which runs ``short`` with its single stream
       at S = 7 to 12 and fails at 9 to 12 on release 2.0. The window
       overflow is not reached by any test.
   * - 47
     - A stream that has lost all four tags to reads that are never
       answered took fragments, filled the shared slot pool and stopped
       every stream, with no error shown. The same state with data already
       buffered was reached by a disable between two slots of an open
       fragment, after withheld reads.
     - Serious
     - Admission drops the fragments of a stream with four stale tags, and
       such a stream that still holds slots enters error with cause 2 once
       the four reads are past the time-out (the specification, Write
       engine).
     - The lost-tag cases of ``errors``
   * - 48
     - Ring setup written after ``ENABLE`` 0 was taken while the core still
       drained the stream, so a post or a descriptor read could use a torn
       address and the static crossing's reason was false.
     - Serious
     - A ring-setup write crosses to the core, which answers whether the
       stream has drained, and the write is refused until it has (the
       specification, Registers).
     - The drain case of ``regs`` and the new ring given in error in
       ``errors``
   * - 49
     - The clock report measured skew over registers only and left the ten
       SRAM clock pins out.
     - Minor
     - Skew is measured over every sink of a domain (the specification,
       Clock trees). The macros fall within the registers' spread in the
       core domain and set the earliest arrival in the detector domain.
     - The clock report in ``make signoff``
   * - 50
     - Step 2 of the rate change waited for ``STATUS.ERROR`` 0, which a
       stream that fails again after its re-arm never reads.
     - Minor
     - The step also ends after 32 S (T + 16) core cycles with
       ``pcie_rq_tready`` high (the interface note, Resets and rate
       changes; the specification, Rate changes).
     - Not covered by a test. A case in ``switch`` that re-arms a stream
       whose reads then fail, and checks that no request beat leaves
       during the hand-over, would cover it.

Cases found after the release 2.0 repairs
-----------------------------------------

These cases were worked through the RTL of record r12 (``3f92f9a``) and its
documents. Both were fixed at their cause in the RTL, and each test below
fails on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - 51
     - A stream in error with a block open refused every ring-setup write
       before ``CLEAR_ERROR``, since the open slot of its block stays in the
       stream buffer until the re-arm's discard. Whether the write was taken
       depended on that slot, which software cannot see, and a driver that
       followed the interface note re-armed the stream onto its old ring.
     - Serious
     - For a stream in error that is not re-arming, the core's answer needs
       only that the stream buffer holds no slot of it but its open slot
       (the specification, Registers).
     - ``ring_with_block_open`` in ``errors``, after a time-out and after a
       failed completion
   * - 52
     - A stream disabled and enabled again, or re-armed with
       ``CLEAR_ERROR | ENABLE``, while four of its reads were on their way
       dropped every fragment until the completions came back, because a tag
       counted as lost as soon as it went stale.
     - Serious
     - A stale tag counts as lost only from the epoch end at which its read
       would have expired (the specification, Write engine).
     - ``tags_stale_at_enable`` in ``errors``, both ways, and the two-round
       case of ``short`` at S = 9 to 12 (``make bench-streams``)
