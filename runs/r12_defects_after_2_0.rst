r12: three RTL defects after release 2.0, skew over every sink
==============================================================

Three defects of release 2.0's RTL (``0e5cd08``) were mended at their cause,
a fourth was found while mending the second, and the clock report now takes
the skew over every sink, SRAM clock pins included. The layout was built
again from the RTL with release 2.0's flow, unchanged.

RTL repairs
-----------

============================================  ==============================================  ==========
Defect                                        Repair                                          Commit
============================================  ==============================================  ==========
One stream of one-beat fragments stalled the  The table-window guard waits in stage 2 and     ``e1e4454``
west port at S = 9 to 12 (49% of detector     counts a close only for a first beat that
cycles in FULL and 38% in HALF at S = 11 and  closes the open block, worked out a cycle
12, 2.3% in FULL at 9 and 10). The old guard  ahead from registers.
counted every first beat ahead as a close.
A stream that had lost all four tags to       Admission rule 1 also drops the fragments of a  ``71174b3``
reads that are never answered took            stream whose four tags are stale.
fragments, filled the 32 slots and stopped
every stream, with ``STATUS`` 0.
Ring setup written after ``ENABLE`` 0 was     A ring-setup write crosses to the core, which   ``a972bf6``
taken while the core drained the stream, so   waits for its synchronized enable to fall and
a post or descriptor read could use a torn    answers whether the stream has drained; the
address.                                      APB flop takes the write only then.
A disable between two slots of an open        Such a stream enters error with cause 2 once    ``c6f25e3``
fragment, after withheld reads, left four     its four stale tags are aged and an epoch
stale tags with data waiting, which no read   ends.
and no time-out could free.
============================================  ==============================================  ==========

The fourth defect was found by working the second one's cause through every
way a tag goes stale. A park (a disabled stream with no slot and no request
left) marks every busy tag stale, and the interface note lets a fragment
whose first beat was admitted complete after ``ENABLE`` 0, so its later
slots arrive after the park. A scratch harness reached it at S = 6 and 12:
with two such streams ``det_tready`` stayed low for every stream and no
stream posted in 60 us, while ``STATUS`` read 0x8.

While the table-window guard was reworked, a harness with an assertion bound
into the front (unread blocks plus the open block at most the blocks per
window) showed that the old guard also forgot the close decided in stage 2
while the builder stalled: at S = 12, with east stalls and blocks of one or
two fragments, a block opened over an unread table in 4 of 6 seeds. The new
guard passed 8 seeds there and 2 at S = 9. The bench has no case that reaches
it. With the guard tied off the assertion failed, so it was seen to fail.

The ring-setup repair widens the command code to four bits and adds a 4-bit
count per stream of closes on their way to the stream buffer. The drained
answer covers each place where the core samples ring setup: the admission
ring room (``RING_LOG2``), the write engine's page mapping and window
restart (``RING_LOG2``), the descriptor read address (``DESC_BASE``) and the
post address (``WPTR_ADDR``). Synthesis gives 70,337 cells (23,900
registers) against 70,420 for release 2.0.

Testbench
---------

Each new case fails on release 2.0's RTL with seed 1:

=====================================  ============================================================
Case                                   First failure on release 2.0's RTL
=====================================  ============================================================
``short`` at S = 9 and 10              one stream of 32-byte fragments in FULL at 9 (10) streams:
(``make bench-streams``)               det_tready low in 25 of 1172 detector cycles, 978 fragments
                                       per 1000
``short`` at S = 11 and 12             one stream of 16-byte fragments in FULL at 11 (12) streams:
(``make bench-streams``)               det_tready low in 573 of 1171 detector cycles, 510
                                       fragments per 1000
Four tags lost, then traffic           four tags lost: det_tready low for the last 7242 detector
(``errors``)                           cycles, 4 fragments unsent 10020 ns after the fragments of
                                       stream 2, 0 posts of the other streams since
Four tags stale at a park with data    stream 4 not in error 4231 core cycles after its last read
waiting (``errors``)                   (TIMEOUT 128), with four stale tags and data waiting
                                       (STATUS 0x00000008); the same on ``3cb5d67``, before the
                                       fourth repair
Ring setup during a drain (``regs``)   block open after ENABLE 0: write of 0x50102048 to
                                       WPTR_ADDR_LO of stream 2 taken, expected apb_pslverr
=====================================  ============================================================

At S = 7 and 8 ``short`` passes on release 2.0, as does the single stream at
the bench's S = 6. The new ring given in error before ``CLEAR_ERROR`` passes
on release 2.0 too, since it took ring setup whenever ``ENABLE`` was 0. The
sign-off bench keeps one DUT at the delivered S = 6, so the counts 7 to 12
run in ``make bench-streams``, in the four-state simulator, which CI runs.

Two existing checks changed:

- The time-out case of ``errors`` accepted the report only up to 18 T core
  cycles after the read, tighter than the interface note's 32 T. Ring-setup
  writes now wait for the core's answer, which moves the read against the
  free-running epoch, and the report came at 412 cycles with T = 16. The
  bound is now 32 T plus 100 cycles for the status bit and ``irq``.
- ``short`` now starts with the single stream and resets the block before
  its old phases, so ``sixteen_byte_recovery_cycles`` reads 19 where it read
  15.

The mutation check on ``e1e4454``, whose bench had no park case yet, caught
28 of 30 mutants. One survivor was the stale time-out of stream 1 (its
``lapsed`` term stuck at 0). The park case as first written ran on streams 4
and 5, and a copy of its bench with that term forced to 0 in stream 1 still
passed. The case now runs on streams 1, 4 and 5 (``3f92f9a``), and the forced
copy fails ``errors`` (stream 1 not in error 4220 core cycles after its last
read). The other survivor is release 2.0's, the re-arm position constant in
the block builder, which no port can show (the testbench notes, Mutants).

Figures behind the documents
----------------------------

The interface note now gives three figures that were measured with scratch
harnesses on release 2.0's RTL in the four-state simulator, one thread a
run. None of the repairs touches the paths they measure.

- Idle flush. From the idle request to the pointer post's beat: 23 to 30
  core cycles for one stream (30 for a block whose last slot holds seven
  data beats and the table, with the trailer in a slot of its own), the same
  at S = 6 and 12 and in FULL and HALF. Streams requested in the same tick
  leave in stream order, 9 to 10 cycles apart (140 at S = 12 for 224-byte
  blocks). With other streams' traffic waiting, one sample took 45.
- Completion latency. One stream of 4,032-byte fragments at full rate ran
  with no west stall up to completions after 630 core cycles at S = 12 in
  FULL and 770 in HALF, and stalled 37.3% at 1,000 and 58.1% at 1,500. At S =
  6, 9 and 12 there was no stall at 500 in either mode.
- Rate change, step 2. With the FIFO full of another stream's beats whose
  read is withheld until it times out (T = 64), a pending re-arm ended 1,336
  core cycles after the stop, 90 after the time-out. With a second re-armed
  stream whose fresh reads are withheld behind it, 2,858. The bound
  32 S (T + 16) allows one time-out and a drain for each stream in turn.
  HALF, other values of T and chains of more than two were not run.

Clock report
------------

Skew is now the spread over every sink of a domain. On release 2.0's layout,
rebuilt from ``01c8a1a``, the core skew stays 72.3 ps in FULL, since the
macros arrive from 219.0 to 248.0 ps inside the registers' 208.7 to 281.0,
and the detector skew goes from 21.4 to 48.0 ps, because the ingest macros'
write clocks are the domain's earliest sinks (181.7 ps). At the tree stage of
that layout, on placement estimates, the figures were 68.6 and 53.4 ps. No
change to the tree was needed.

Layout
------

The flow is release 2.0's. On the final RTL the routing stage's last repair
read FULL setup at -3.3 ps (6 endpoints before the round), against -4.5 ps
on release 2.0's layout, and hold at +6.5 ps. An ``--only
slack,clocks,electrical`` run of the sign-off command on that development
build passed 66 of 66 slack items and 19 of 19 electrical items:

==========  ======  ==============  =============
Mode        Corner  Setup (ps)      Hold (ps)
==========  ======  ==============  =============
FULL        SS      +2.8            +24.2
FULL        TT      +71.1           +13.2
FULL        FF      +108.2          +5.7
HALF        SS      +319.0          +24.2
HALF        FF      +414.1          +5.7
SHIFT       SS      +389.6          +24.2
SHIFT       FF      +425.9          +6.4
==========  ======  ==============  =============

The worst FULL setup is an east input (``pcie_cpl_tdata[150]`` into
``u_wreng.u_cpl.data_q[114]``, +2.8 ps), and the worst east output is
``pcie_cpl_tready`` at +2.8 ps. Both are thinner than release 2.0's (+5.7 and
+13.0 ps). The main core tree's latest register came about 10 ps later
(290.8 against 281.0 ps), and the east branch, held within 80 ps of it, came
later by as much, which the output budget pays. The east input is the same
hold chain of a BUFx6f and six hold cells that release 2.0 carried.

The recording run on ``3f92f9a``
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
``3f92f9a`` with an empty ``build/``. It built a final DEF byte-identical to
the development build's, and the sign-off command passed 28 checks (the
verdict lines are in ``runs/r12_signoff_excerpts.txt``)::

  PASS  slack        66 of 66 items passed, 1130 s
  PASS  mutants      2 of 2 items passed, 3571 s
          note: survivor 28 (all): rtl/dundalk_block_front.sv:139: bit 0 of a constant inverted in 'position[31:13] + 19'd1', in the logic of u_block.u_front.rearm_after
  PASS  clocks       21 of 21 items passed, 8741 s
  SIGNOFF PASS dundalk_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 167 minutes, longer than release 2.0's 125, because CI
and the audit of the ``--only`` run shared the machine. Every own check
passed. The clock report on the final layout::

  CLOCK FULL  core pcie_gen5_clk sinks 19613  root  89.4  insertion min 222.5 mean 273.4 max 290.8  macros 10 min 223.1 max 259.6  skew  68.3  met
  CLOCK FULL  det  det_25g_clk   sinks  3485  root  79.1  insertion min 170.4 mean 213.7 max 234.4  macros  4 min 170.4 max 212.6  skew  63.9  met
  CLOCK FULL  east output registers 395  budget 320  insertion min 223.0 max 231.6  least margin   5.6 at u_wreng.u_cpl.ready_q$_DFF_P_  met
  CLOCK SHIFT core scan_clk      sinks 19613  root  97.1  insertion min 230.8 mean 283.2 max 305.2  macros 10 min 230.8 max 267.3  skew  74.4  met

Against release 2.0 (record r11, its recording run on ``fa02ab2``):

=============================================  ============  ============
Figure                                         2.0           r12
=============================================  ============  ============
FULL setup, SS                                 +5.7 ps       +2.8 ps
East output setup, FULL SS                     +13.0 ps      +2.8 ps
Worst hold                                     +2.8 ps       +5.7 ps
Register hold, SHIFT FF                        +4.0 ps       +6.4 ps
Core skew, FULL (registers; every sink)        72.3 ps       68.3 ps
Detector skew, FULL (registers; every sink)    21.4 ps       63.9 ps
Insertion, worst                               302.1 ps      305.2 ps
Synthesized cells (sign-off's count)           70,410        70,327
Placed cells                                   81,258        81,893
Hold buffers and delay cells                   7,527         7,953
Power (TT, workload)                           107.9 mW      107.0 mW
Bench run time                                 9.5 s         13.9 s
Coverage, lines and branches                   98.96, 98.33  98.98, 98.34
=============================================  ============  ============

Release 2.0's skew figures are over registers and this record's over every
sink, so the detector rows differ by the ingest macros' write clocks, not by
the tree. The bench grew with the new cases; ``errors`` now simulates about
76 us. CI on a clean clone of ``3f92f9a`` with an empty ``HOME`` and 4
threads passed in 31 minutes beside the recording run, ``make
bench-streams`` among its steps.

Hand-off
--------

``make handoff THREADS=4`` on the recording run's layout and its sign-off
report took 31 minutes. Every view check passed, and each failed on its
damaged input::

  SUPPLY check pass: 197525 cells, each with VDD and VSS, as many as the DEF places
  SDC check pass: 6 mode and corner runs within 2 ps of sign-off
  LEF check pass: 1211 signal pins, VDD 74 shapes on M8 and M9, VSS 75 shapes on M8 and M9, obstructions on M1 M2 M3 M4 M5 M6 M7
  LEF pins equal release 1.2's: 1213 pin blocks
  LIBERTY CHECK PASS: 30 groups and 32 clock pins of 6 views, 104 port figures and 64 insertions within 5 ps
  EAST full_slow  out max pcie_gen5_clk   293.16 ps  pcie_cpl_tready      limit 320  395 outputs            PASS
  EAST full_fast  out max pcie_gen5_clk   197.42 ps  pcie_cpl_tready                 395 outputs            not judged
  EAST ARC CHECK PASS: 6 figures of 6 views within their limits

Each Liberty view is written by a timer run that loads its own corner alone,
as before, so the fast view carries no slow delay: ``pcie_cpl_tready``'s
clock-to-output reads 293.2 ps in the FULL slow view and 197.4 ps in the
fast one, against 283.2 and 187.4 ps in release 2.0, the 10 ps by which the
east branch came later.

Not run or not checked
----------------------

- No release run (``SIGNOFF_FLAGS=--release``) was made on this layout, so
  release 2.0 remains the last release.
- The margins of the east input and output were not worked on. A layout
  run to recover them would have needed a second recording run.
- The old guard's window overflow and review case 50 have no bench case.
- The figures behind the documents come from scratch harnesses that are not
  in the repository.
- After the recording run, the four-tags-lost case of ``errors`` waits for
  the other streams through the park case's shared step instead of a copy of
  it, with the same 10 us bound. The bench passed 20 of 20 in an ``--only
  bench`` run on that commit, and ``errors`` on release 2.0's RTL (with the
  park case taken out, which fails first) still fails: ``four tags lost:
  det_tready low for the last 7082 detector cycles, 4 fragments unsent 10020
  ns after they were queued, 3 posts of the other streams since``. The
  mutation and coverage checks were not run again on it.
