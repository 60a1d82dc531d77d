r11: release 2.0, the next base with spare cells
================================================

Release 2.0 builds the whole layout again from the RTL: release 1.2's idle
flush is now plain source, review case 34 is fixed in the error handling,
spare-cell islands are placed for metal-only ECOs, and the routing stage's
hold rounds on extracted wires run one mode per process. Pins, pin order and
outline are release 1.2's.

RTL and testbench
-----------------

``5419e33`` applied release 1.2's RTL and testbench patches to ``rtl/`` and
``tb/``. On that source (with the design file list of ``f38bcde``) the
sign-off command's bench, coverage and mutants gave release 1.2's figures:
20 of 20 bench items, 98.95% of lines and 98.18% of branches, 29 of 30
mutants over all modules (the same survivor, the re-arm position constant in
the block builder) and 20 of 20 in control logic, and the same bench goals
(1000 request beats per 1000 core cycles, 812 data beats, 781 short
fragments, 15 cycles of sixteen-byte recovery). The bench took 8.7 s
against 7.9 s in record r10, with the machine loaded by other runs.

``0e5cd08`` fixes case 34 at its cause:

- The write engine ends a re-arm only once the block builder's re-arm
  discard has reached the stream buffer, besides the old conditions (no slot
  of the stream buffered, no request in flight). ``STATUS.ERROR`` holds
  until then, so every beat, fill beat and armed close of the lost block
  reaches the stream buffer in error and is drained.
- While the re-arm waits, the stream's fragments are dropped whole and
  counted in ``DROP_COUNT``, and none opens a block.
- The engine counts pointer posts per stream (16 bits). The re-arm item loads
  that count as the front's block number, as it loads ``WR_PTR`` as P.
- The idle timer's ``rearm_wait`` term goes, since the stream is in error
  for the whole wait.

The change adds 118 registers (six 16-bit post counts, six discard flags and
16 bits of the re-arm number in the front's stage 2). Synthesis gives 70,420
cells against 72,489 for release 1.2's source, with 0.5% more area. The RTL is
frozen at ``0e5cd08``.

The testbench (``8a2def5`` and ``d5df0d0``) adds ten cases of blocks lost to
an error to the ``errors`` run (tb/README.rst, Blocks lost to an error). The
reference model now loads a re-armed stream's sequence number from its last
posted block. That changes one existing check: the first block after the
re-arm in the held-port case now expects sequence 8, where release 1.2 gives
9. The ``errors`` watchdog went from 60 to 150 us. Each new case, run alone
on release 1.2's RTL, fails:

==============================================  ==========================================================
Case                                            First failure on release 1.2's RTL
==============================================  ==========================================================
``FLUSH`` before the error, on a boundary       ring offset 51200 written before the re-arm has discarded
                                                the lost block
``FLUSH`` before the error, off a boundary      block ending 51200 carries sequence 16, expected 15
``FLUSH`` while the re-arm waits, on            ring offset 51200 written before the discard
``FLUSH`` while the re-arm waits, off           sequence 16, expected 15
Next fragment right behind the paused one       ring offset 51200 written with data of the lost fragment
``det_rst_n`` during the paused fragment        ring offset 51200 written before the discard
Failed first read behind queued blocks          sequence 17, expected 15
Timer before the error, on a boundary           ring offset 49920 written before the discard
Timer before the error, off a boundary          block ending 50272 carries sequence 16, expected 15
Timer due while the re-arm waits, on            ring offset 49920 written before the discard
==============================================  ==========================================================

The timer-due-while-waiting case off a window boundary was left out, since
it passes on release 1.2's RTL. Broken copies of the new logic, each run
through the bench:

==========================================================  ====================================
Copy                                                        Caught by
==========================================================  ====================================
Re-arm ends without waiting for the discard                 ``errors``, ``closing``
Sequence number not loaded at the re-arm                    ``errors``
Engine's post count never steps                             ``errors``, ``closing``
Re-arm loads the number plus one                            ``errors``, ``closing``
Discard counted as done at ``CLEAR_ERROR``                  ``errors``, ``closing``
Discard taken from any item of the stream                   two runs
First beats let through while the re-arm waits              one run
Re-arm item injected while the paused fragment is open      ``errors`` (after ``d5df0d0``)
==========================================================  ====================================

The last copy passed every run on ``8a2def5``: the item is retried in stage 2
and takes the FIFO head one cycle in three, which only shows while other
streams send. ``d5df0d0`` has stream 2 send at the full west rate while a
re-arm waits for three ticks, and ``det_tready`` must stay high; the copy
then fails with ``det_tready`` low for 35 cycles. The same commit mends a
vacuous case: the time-out case's second stream was stream 6, which does not
exist at six streams, so no other stream read while the timed-out read was
held. It is now stream 3, and one of its reads must complete in that time.
The sign-off command's mutant draw placed no mutant in the new logic, so
the broken copies above are its only mutation test.

On ``d5df0d0`` the bench passed 20 of 20, with 98.96% of lines and 98.33%
of branches, mutants 29 of 30 and 20 of 20, and 9.4 s for the twelve runs
(machine loaded).

An independent review worked concrete cases through ``0e5cd08``, five of
them in simulation on a copy of the bench with probes, and found no serious
case (the review table, rows 40 to 45). Its findings changed the interface
note and the specification only.

Spare cells
-----------

The islands are placed in the placement stage after global placement, the
tie repair and before legalization (``flow/spares.tcl``), ahead of the scan
stitching and the tree. The specification (Spare cells) gives the mix, grid
and names. They are:

- 50 islands of 15 cells on a grid of 6 x 8 tiles of 26.4 x 29.5 um west of
  the east strip, clear of the macros, their halos and a 12 um strip along
  each stream-buffer bank's pins. The 15 tiles with the most cells hold two
  islands and 20 tiles one. By the unit with the most cells in its tile, 16
  islands lie in the stream buffer, 12 in the realigner, 10 in the ingest
  unit, 5 in the registers, 5 in the block builder and 2 in the write
  engine. The densest tiles were thus the stream buffer's slot logic and the
  realigner, not the block builder, write engine and registers that the plan
  expected.
- Two groups of nine of the east port's own SLVT cells in the east strip,
  one for each half of the edge (y 60 and 178 um), whose flops hang on the
  east branch.
- 768 cells and 98.1 um2 in all, with 104 spare scan flops: 84 in the core
  domain (80 on the main tree, 4 on the east branch), 16 in the detector
  domain and 4 in the APB domain, against shares of 84.9, 15.1 and 3.9 by
  each domain's registers. They sit in the chains, which run 1,461 to 1,506
  flops.

Given to the tree builder as sinks, the spare flops moved the main tree's
estimate by about 10 ps, so they are taken off their roots while the trees
are built and hung on the nearest ungated leaf of their own tree afterwards.
Synthesis gives 70,420 cells, without spares. The recording run's layout holds 81,595 placed cells (the
sign-off command's count, taps, fill and decaps aside) with the 768 spares.
The floorplan check gives a utilization after placement of 57.2% with the
spares and 57.0% without, and 58.1% and 57.8% on the final layout.

.. image:: pictures/r11_spares.png

The picture is the recording run's final layout with the spares in red; the
two east groups sit in the east strip. ``pictures/r11_final_layout.png`` and
``pictures/r11_final_congestion.png`` are the routed layout and its
congestion map.

Clock tree
----------

The first layout of the new RTL, with release 1.2's flow, missed east output
setup from the pin by 11.3 ps (``pcie_cpl_tready``, 248 of 448 ends) while
the core skew read only 54.7 ps. The tree stage delays the east branch until
its earliest register is within 80 ps of the main core tree's latest, on
placement estimates. It found the branch 2.5 ps short and added one delay
buffer, which steps about 24 ps, about the whole room between the skew
target and the east output budgets. The branch is now delayed by weaker head
sizes first (BUFx16f down to BUFx5), and by a buffer only where the weakest
head is not enough. That layout passed 66 of 66 slack items with the east
outputs at +4.7 ps and the skew at 73.9 ps.

With the spares in place, the tree builder, bounded by ``-max_skew 40``,
built the main core tree a level deeper for about 5,200 sinks, and the whole
tree came out about 35 ps later on estimates (308.5 to 342.8 ps). The east
branch then took the weakest head allowed at the time, BUFx2, whose output
slew of 103 ps broke the clock slew limit, and the east outputs missed by
24.9 ps. On the same placement the tree stage alone was run with other tree
settings:

=========================================  ================================
Main core tree options                     Estimate, earliest to latest (ps)
=========================================  ================================
``-max_skew 40`` (release 1.2)             308.5 to 342.8
``-max_skew 40 -sink_clustering_size 40``  297.2 to 331.4
``-max_skew 40``, cluster diameter 40 um   307.8 to 345.8
no bound                                   273.3 to 307.1
=========================================  ================================

The main trees are now built without a bound. The routed core skew came to
65.5 ps in FULL and HALF and 42.6 ps in SHIFT, and the east branch needs no
delay at all.

Hold repair and the route fixes
-------------------------------

The routing stage's hold rounds on extracted wires run one mode a process,
SHIFT, FULL and then HALF (``5b_hold_shift``, ``5c_hold_full``,
``5_route``). Release 1.2's flow ran the FULL round after a second
``set_mode`` in the same session, where it timed nothing. Its first real
round, read with the flow's timing report on the recording run's databases:

=====================  ==============  ===============  ===================
Stage                  FULL hold (ps)  FULL SS setup    Worst east input,
                                       (ps)             SS setup (ps)
=====================  ==============  ===============  ===================
``5b_hold_shift``      -3.4            -10.7            -10.7
``5c_hold_full``       +5.4            -10.7            -10.7
``5_route`` (HALF)     +5.4            -10.7            -10.7
=====================  ==============  ===============  ===================

The FULL round added 2 cells (SHIFT's added 1,234, HALF's none) and left the
east inputs' setup where it was: the worst is ``u_wreng.u_cpl.data_q[106]``
from ``pcie_cpl_tdata[142]`` before and after, at -10.7 ps by the layout
tool's timer, which sign-off reads at +0.8 ps. These are the layout tool's
figures, which read setup on the east inputs 11 to 20 ps worse than
sign-off.

On the layout with the new tree, sign-off read one east input 0.71 ps short
of hold at FF in HALF (``pcie_cpl_tdata[116]`` to ``u_wreng.u_cpl.data_q[92]``).
The layout tool's timer read that path at +5.6 ps in HALF and +38.8 ps in
FULL, so the HALF round added nothing. The cause was the route fixes stage:
its scan-mode slew repair also repairs setup, the layout tool reads east
input setup about 20 ps worse than sign-off, and it had cut that input's
chain from BUFx2, five HB4 and an HB1 to BUFx2, HB1, three HB4, two HB1 and
an HB2. The route fixes now hold every east input chain (1,494 cells). With
them held the east inputs keep the hold that the rounds gave them, but those
whose chains the repair had trimmed for setup keep their longer chains.

=====================================  ===========  ==========  ===========
Route fixes                            FULL SS      Worst hold  East output
                                       setup (ps)   (ps)        setup (ps)
=====================================  ===========  ==========  ===========
East input chains free                 +10.9        -0.7 (HALF  +13.9
                                                    FF)
East input chains held                 +0.8         +4.3        +13.9
                                                    (SHIFT FF)
=====================================  ===========  ==========  ===========

A selection that holds only the chains close to hold was tried too. The
layout tool reads every east input's FULL hold under 45 ps, where sign-off
reads from about 3 ps up, so its own figures cannot tell the chains apart.
The worst setup, +0.8 ps at ``u_wreng.u_cpl.data_q[106]`` from
``pcie_cpl_tdata[142]``, is thinner than release 1.2's +8.1 ps for that
reason: the layout tool's timer and sign-off disagree on these chains by
20 ps at SS and 35 ps at FF, and the chains step by whole delay cells.

Slack before and after
----------------------

Sign-off's slack in ps, release 1.2 (its recording run on ``c3a715a``, record
r10) and release 2.0 (the recording run on ``434e251``). The worst setup at
TT and FF is now an east output from the pin, which the release 1.2 table
did not take in.

==========  ========  ==========  =======  ==========  =======
Mode        Corner    Setup 1.2   2.0      Hold 1.2    2.0
==========  ========  ==========  =======  ==========  =======
FULL        SS        +8.1        +0.8     +23.2       +24.2
FULL        TT        +132.5      +85.2    +13.3       +12.6
FULL        FF        +199.3      +121.2   +5.9        +6.7
HALF        SS        +329.0      +324.9   +23.2       +24.2
HALF        FF        +425.9      +415.4   +5.8        +4.6
SHIFT       SS        +388.4      +389.9   +18.4       +20.8
SHIFT       FF        +425.9      +426.8   +2.8        +4.3
==========  ========  ==========  =======  ==========  =======

East output setup from the pin is +13.9 ps in FULL at SS (``pcie_cpl_tready``),
against +13.2 ps in release 1.2, and +329.5 ps in HALF. The worst FULL setup,
+0.8 ps, is an east input with its hold delay (``pcie_cpl_tdata[142]`` to
``u_wreng.u_cpl.data_q[106]``), where release 1.2 had +8.1 ps; Hold repair
and the route fixes above give the reason. The worst hold is +4.3 ps (SHIFT
FF, ``u_wreng.s2_valid_q`` to ``u_wreng.u_rq.valid_q``), against +2.8 ps.

Hold buffers by class
---------------------

The hold-buffer report (``make hold-buffers``) takes every buffer and delay
cell that was added after synthesis outside the clock network and classes it
by the path it serves. The recording run's own check gives:

==========================  =======  ===========  ==========
Class                       Buffers  Delay cells  Area (um2)
==========================  =======  ===========  ==========
East inputs                 219      1,276        138.68
SRAM inputs                 23       292          23.28
Scan                        59       744          53.52
Register to register        1,807    1,114        297.13
Other ports                 1,338    685          325.57
Spares                      52       0            4.17
Total                       3,498    4,111        842.36
==========================  =======  ===========  ==========

1,497 more sit on the clock network. The other ports' class holds the west
and south port buffers and their hold delay, and the spares' class the spare
buffers, which have no load.

The recording run on ``434e251``
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
``434e251`` with an empty ``build/``. Make built synthesis and every layout
stage (about 8 minutes), and the sign-off command took about 123 minutes,
62 of them in the FULL and HALF exceptions audits, side by side, and 40 more
in SHIFT's, which runs after them on one thread::

  PASS  slack        66 of 66 items passed, 1322 s
  PASS  lvs          7 of 7 items passed, 440 s
  PASS  drc          3 of 3 items passed, 2808 s
  PASS  equiv        6 of 6 items passed, 945 s
  PASS  rtl          6 of 6 items passed, 739 s
  FAIL  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 40819 (at most 40469)
  SIGNOFF FAIL dundalk_dma (not signed off): 27 passed; failed: goals;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan stage sizes the core from the netlist's cell area at 54%
utilization. Release 1.0's netlist gave a core of 168.16 x 235.44 um, which
releases 1.1 and 1.2 kept because their netlists did not change it; release
2.0's 13,686 um2 of cells gave 168.86 x 236.52 um, a die of 40,819 um2 over
the 40,469 um2 goal, and every pin moved with the edges. The hand-off in a
copy of that build stopped at the LEF pin comparison for the same reason.
``12cd6db`` fixes the core at 3,114 sites by 872 rows, release 1.0's. The
pin placer then put every pin at release 1.2's place but the scan group,
which it set 0.512 um west, so ``4a9114d`` places the 34 scan pins at
release 1.2's places (the commit message says release 1.0's; only release
1.2's LEF was compared). The layout of the frozen outline is therefore a new
one, and its figures are not those of this run. The run's ``runs/signoff.csv``
rows were not committed, since they belong to this layout.

Every other check passed on this layout, and the own checks too (the four-state
reset on RTL and netlist, the switch simulation, scan shift with the clocks
parked at 0 and 1, the SLVT share, the clock report, the floorplan and spare
checks, the hold-buffer report and every failing-input case). CI on a clean
clone of ``434e251`` with an empty ``HOME`` passed in 27 minutes with 4
threads, beside the recording run.

What failed on the way
----------------------

- The new RTL on release 1.2's flow missed east output setup by 11.3 ps:
  the east branch's one delay buffer overshot (Clock tree).
- With the spares, the bounded tree came out 35 ps later and the east outputs
  missed by 24.9 ps, with a BUFx2 head breaking the clock slew limit.
- The HALF hold round on extracted wires added nothing, since the layout tool
  read the failing east input at +5.6 ps; the route fixes, not the rounds,
  had cut its chain.
- Holding only the chains close to hold could not be done on the layout
  tool's figures, which put every east input under 45 ps.
- The first recording run failed the die-area goal, and its pins differed
  from release 1.2's, because the outline was sized again.
- A broken copy of the new logic (the re-arm item injected while the paused
  fragment is open) passed every run until the bench got a check for it, and
  a time-out case named a stream that does not exist.

Not done in this record: the recording and release runs of the frozen
outline's layout, its hand-off views and their checks, and the sign-off
slack and clock figures of that layout.

The frozen outline
------------------

A development build of ``4a9114d`` (synthesis and every layout stage at 12
threads) was checked with ``--only`` runs of the sign-off command and the own
clock report. Its LEF's 1,213 pin blocks equal release 1.2's
(``make handoff-lef-pins``), and sign-off's slack (66 of 66), electrical,
placement and size checks passed (``runs/r11_signoff_excerpts.txt`` holds the verdict lines of this
build and of the recording run):

==========================================  =============  ===========
Figure                                      ``434e251``    ``4a9114d``
==========================================  =============  ===========
FULL SS setup (east input)                  +0.8           +5.7
Worst hold                                  +4.3 (SHIFT)   +0.2 (SHIFT)
HALF FF hold                                +4.6           +2.8
East output setup from the pin (FULL)       +13.9          +13.0
Core skew, FULL (own clock report)          65.6           72.3
East registers' least margin (own report)   +15.3          +18.2
==========================================  =============  ===========

The worst hold is ``u_regs.cmd_wdata_q[3]`` to ``u_regs.u_core.timeout[3]``
in SHIFT at FF, a register-unit path, and it has not been worked on. The
recording and release runs of this layout, and its hand-off views, are the
next step.
