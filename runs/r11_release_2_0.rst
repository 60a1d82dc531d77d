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

- 50 islands of 15 cells on a grid of 6 x 8 tiles of 26.4 x 29.4 um west of
  the east strip, clear of the macros, their halos and a 12 um strip along
  each stream-buffer bank's pins. The 15 tiles with the most cells hold two
  islands and 20 tiles one. By the unit with the most cells in its tile, on
  the placement of the recording run on ``fa02ab2``, 16 islands lie in the
  stream buffer, 12 in the realigner, 8 in the ingest unit, 7 in the block
  builder, 5 in the registers and 2 in the write engine (on ``434e251``, with
  tiles of 26.4 x 29.5 um: 16, 12, 10, 5 in the block builder, 5 and 2). The densest tiles were thus the stream buffer's slot logic and the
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
Synthesis gives 70,420 cells by its report and 70,410 by the sign-off
command's count, without spares. The layout of the recording run on
``fa02ab2`` holds 81,258 placed cells (the sign-off command's count, taps,
fill and decaps aside) with the 768 spares. The floorplan check gives a
utilization after placement of 57.6% with the spares and 57.4% without, and
58.5% and 58.2% on the final layout (on ``434e251``, before the outline was
frozen, 57.2% and 57.0% after placement).

.. image:: pictures/r11_spares.png

The picture is the final layout of the recording run on ``fa02ab2`` with
the spares in red; the two east groups sit in the east strip. The pictures
were drawn from a development build of the same commit, whose final DEF and
netlist are byte-identical to the recording run's. ``pictures/r11_final_layout.png`` and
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

The main trees are now built without a bound. On the recording run on
``434e251`` the routed core skew came to 65.5 ps in FULL and HALF and 42.6 ps
in SHIFT, and the east branch needed no delay at all. On the frozen outline
(the recording run on ``fa02ab2``) it is 72.3 ps in FULL, 72.2 ps in HALF and
33.7 ps in SHIFT, against release 1.2's 72.9 ps in FULL.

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
r10) and release 2.0 (the recording run on ``fa02ab2``, below). The worst
setup at TT and FF is now an east output from the pin, which the release 1.2
table did not take in.

==========  ========  ==========  =======  ==========  =======
Mode        Corner    Setup 1.2   2.0      Hold 1.2    2.0
==========  ========  ==========  =======  ==========  =======
FULL        SS        +8.1        +5.7     +23.2       +21.7
FULL        TT        +132.5      +81.5    +13.3       +13.2
FULL        FF        +199.3      +118.6   +5.9        +6.2
HALF        SS        +329.0      +329.4   +23.2       +21.7
HALF        FF        +425.9      +416.3   +5.8        +2.8
SHIFT       SS        +388.4      +388.3   +18.4       +21.1
SHIFT       FF        +425.9      +425.5   +2.8        +4.0
==========  ========  ==========  =======  ==========  =======

East output setup from the pin is +13.0 ps in FULL at SS (``pcie_cpl_tready``),
against +13.2 ps in release 1.2, and +329.4 ps in HALF. The worst FULL setup,
+5.7 ps, is an east input with its hold delay (``pcie_cpl_tdata[121]`` to
``u_wreng.u_cpl.data_q[97]``), where release 1.2 had +8.1 ps. The worst hold
is +2.8 ps (HALF FF, ``pcie_cpl_thdr[5]`` to ``u_wreng.u_cpl.tag_q[5]``),
equal to release 1.2's +2.8 ps, and SHIFT FF's is +4.0 ps. Margins against
release 1.2 below gives the reasons where release 2.0 is thinner.

Hold buffers by class
---------------------

The hold-buffer report (``make hold-buffers``) takes every buffer and delay
cell that was added after synthesis outside the clock network and classes it
by the path it serves. The own check of the recording run on ``fa02ab2``
gives:

==========================  =======  ===========  ==========
Class                       Buffers  Delay cells  Area (um2)
==========================  =======  ===========  ==========
East inputs                 181      1,227        133.38
SRAM inputs                 18       250          18.09
Scan                        56       763          55.75
Register to register        1,726    1,259        302.67
Other ports                 1,335    660          321.05
Spares                      52       0            4.17
Total                       3,368    4,159        835.11
==========================  =======  ===========  ==========

1,382 more sit on the clock network. The other ports' class holds the west
and south port buffers and their hold delay, and the spares' class the spare
buffers, which have no load. On ``434e251`` the report gave 7,609 cells
(3,498 buffers and 4,111 delay cells).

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
rows were not committed, since they belong to this layout. Its slack by mode
and corner, for the record:

==========  ========  =======  =======
Mode        Corner    Setup    Hold
==========  ========  =======  =======
FULL        SS        +0.8     +24.2
FULL        TT        +85.2    +12.6
FULL        FF        +121.2   +6.7
HALF        SS        +324.9   +24.2
HALF        FF        +415.4   +4.6
SHIFT       SS        +389.9   +20.8
SHIFT       FF        +426.8   +4.3
==========  ========  =======  =======

Every other check passed on this layout, and the own checks too (the four-state
reset on RTL and netlist, the switch simulation, scan shift with the clocks
parked at 0 and 1, the SLVT share, the clock report, the floorplan and spare
checks, the hold-buffer report and every failing-input case). CI on a clean
clone of ``434e251`` with an empty ``HOME`` passed in 27 minutes with 4
threads, beside the recording run.

The frozen outline
------------------

A development build of ``4a9114d`` (synthesis and every layout stage at 12
threads) was checked with ``--only`` runs of the sign-off command and the own
clock report. Its LEF's 1,213 pin blocks equal release 1.2's
(``make handoff-lef-pins``), and sign-off's slack (66 of 66), electrical,
placement and size checks passed (``runs/r11_signoff_excerpts.txt`` holds the verdict lines of this
build and of the recording run):

==========================================  ==============  ==============  ==============
Figure                                      ``434e251``     ``4a9114d``     ``fa02ab2``
==========================================  ==============  ==============  ==============
FULL SS setup (east input)                  +0.8            +5.7            +5.7
Worst hold                                  +4.3 (SHIFT)    +0.2 (SHIFT)    +2.8 (HALF)
SHIFT FF hold                               +4.3            +0.2            +4.0
HALF FF hold                                +4.6            +2.8            +2.8
East output setup from the pin (FULL)       +13.9           +13.0           +13.0
Core skew, FULL (own clock report)          65.6            72.3            72.3
East registers' least margin (own report)   +15.3           +18.2           +18.2
==========================================  ==============  ==============  ==============

The last column is the recording run on ``fa02ab2`` (below), after the
change of the next section.

The worst hold is ``u_regs.cmd_wdata_q[3]`` to ``u_regs.u_core.timeout[3]``
in SHIFT at FF, a path from the APB tree to the core tree (next section).

Hold across trees in SHIFT
--------------------------

On the frozen outline's development build the worst hold was +0.2 ps, at
SHIFT FF from ``u_regs.cmd_wdata_q[3]`` (APB tree) to
``u_regs.u_core.timeout[3]`` (core tree). SHIFT clocks all three trees from
``scan_clk``, so the data paths of the crossings between trees are timed for
hold there, and their two clock paths share only the port. The layout tool's
timer read that path at +9.1 ps on the same layout, and the SHIFT round on
extracted wires, which repairs ends under 8 ps, left it alone. Both timers put
the launching register's clock at 150.9 ps; the difference is on the capture
side, where sign-off has the core tree's scan leg 7.8 ps later (193.7 against
185.9 ps), 4.8 ps of it between the output of scan_clk's input buffer
``scan_clk_u_core_clk_0`` and the output of the core mux's scan gate
``u_core_clk.u_gate_scan.u_cell`` (34.6 against 29.8 ps). Most of that
stretch is the buffer's long net: the layout tool gives it 17.1 ps, with a
slew of 52 ps at the gate's input, and the gate 12.7 ps, so the two timers
differ mainly in the delay and slew they give that resistive net.

``fa02ab2`` gives the registers that such a path captures a larger hold
uncertainty in the SHIFT round only: 16 ps in place of the constraints' 10
ps, set on their clock pins, where the round finds a path from another tree
under 14 ps on the layout tool's figures. The layout keeps none of it, and
FULL and HALF are not touched. On the frozen outline the round widened 49
registers (34 captured by the core tree from the detector tree, 12 by the APB
tree from the core tree and 3 by the core tree from the APB tree) and added
55 cells more than before (1,497 in all). Sign-off's SHIFT FF hold went from
+0.2 to +4.0 ps, and that path's from +0.2 to +10.1 ps; every other mode and
corner read the same as before.

After the release, ``524ec78`` takes each register's tree from the scan
stage's ``clock_tree_of`` in place of a second walk that ``fa02ab2`` had
written for the round. Its hold rounds, run again from the first routed
database of a development build whose final DEF equals the recording run's,
widened the same 49 registers and gave a final DEF
byte-identical to the recording run's; no sign-off run was made on it.

The recording run on ``fa02ab2``
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
``fa02ab2`` with an empty ``build/``. Make built synthesis and every layout
stage in about 5 minutes, the sign-off command took 109 minutes (the
exceptions audits most of it), and the own checks 11 more; 125 minutes in
all. The verdict lines are in ``runs/r11_signoff_excerpts.txt``::

  PASS  slack        66 of 66 items passed, 1104 s
  PASS  drc          3 of 3 items passed, 2577 s
  PASS  clocks       21 of 21 items passed, 6527 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS dundalk_dma: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Its 19 figures are the ``dundalk_dma`` rows of ``runs/signoff.csv``
(``09f53c8``). Among them: die 40,467 um2, 70,410 synthesized cells, cell
area 15,104 um2, wire length 775,937 um, power 107.9 mW, setup +5.69 ps and
hold +2.83 ps. The sign-off command's IR check read 1.24% (8.7 mV) on VDD and
1.58% (11.0 mV) on VSS, and the bench took 9.5 s with 98.96% of lines and
98.33% of branches, and mutants 29 of 30 and 20 of 20.

Every own check passed:

- four-state reset on the RTL and the routed netlist, and the switch
  simulation FULL to HALF to FULL (rings byte-exact, 6 streams, 37 blocks,
  no mux phase under its limit);
- scan shift of 1,570 cycles with the clocks parked at 0 and at 1;
- the SLVT share, 6.1% of 81,258 cells;
- the clock report: core skew 72.3 ps (FULL), 72.2 ps (HALF) and 33.7 ps
  (SHIFT), detector 21.4 ps, APB 17.4 ps; insertion at most 302.1 ps (core,
  SHIFT); the 395 east output registers within their limits, least margin
  +18.2 ps in FULL and +333.0 ps in HALF; clock slew at most 57.1 ps at SS,
  53.7 ps at TT and 52.3 ps at FF;
- the floorplan and scan check: outline, macros, pins, 16 chains of 1,461 to
  1,506 flops holding all 23,961 scan flops, one lockup latch, and the spares
  after routing, 52 of 52 islands and 768 cells, with the spare flops 84, 16
  and 4 by domain;
- the hold-buffer report above;
- and each check's run on its damaged input, which failed as it must.

CI on a clean clone of ``fa02ab2`` with an empty ``HOME`` passed in 23
minutes with 6 threads, beside this run.

Margins against release 1.2
---------------------------

========================================  ===========  ========================
Margin                                    Release 1.2  Release 2.0 (``fa02ab2``)
========================================  ===========  ========================
Setup, FULL SS                            +8.1         +5.7
Hold, worst                               +2.8         +2.8 (HALF FF)
Core skew, FULL (own clock report)        72.9         72.3
East output setup from the pin, FULL SS   +13.2        +13.0
========================================  ===========  ========================

Hold and skew are no thinner. Setup and the east outputs are, for these
reasons:

- Setup. The worst, +5.7 ps, is one east input, ``pcie_cpl_tdata[121]`` to
  ``u_wreng.u_cpl.data_q[97]``; the next east input has +10.5 ps and every
  other endpoint more. Its chain is the input buffer (BUFx6f), five HB4 and
  an HB1, 485 ps at SS, and at FF it keeps +32.4 ps of hold in FULL and
  +29.0 ps in HALF, so it holds more delay than hold needs. The layout tool's
  timer reads it at -4.5 ps of setup on the same layout: the data 5.4 ps
  later through the chain (1142.9 against 1137.5 ps) and the capture clock
  on the east branch 4.8 ps earlier (1181.5 against 1186.3 ps); and at +40.1
  ps of FULL hold. The route fixes hold the east input chains, because their
  setup repair on the layout tool's figures had cut one below hold in HALF
  (Hold repair and the route fixes), so no stage of the flow trims this
  chain. By the cell delays of the two reports, one HB1 less would give
  about +35 ps of setup and about +16 ps of HALF hold. That edit was not
  made: the flow's own timer cannot tell this chain from the others, and a
  hand edit of one chain against sign-off's figures is no flow step.
- East outputs. ``pcie_cpl_tready`` from ``u_wreng.u_cpl.ready_q`` has
  +13.0 ps, 0.2 ps under release 1.2. The tree is built again in release
  2.0, and the least east register margin of the own clock report is
  +18.2 ps at that register, against +19.1 ps in release 1.2. It was not
  worked on.

Hand-off
--------

``make handoff THREADS=4`` ran in the recording run's build after the run,
on its layout and its sign-off report (25 minutes). Each view was written
and checked, and each check was run on its damaged input too, which failed
as it must. The check lines::

  SUPPLY check pass: 195476 cells, each with VDD and VSS, as many as the DEF places
  SDC check pass: 6 mode and corner runs within 2 ps of sign-off
  LEF check pass: 1211 signal pins, VDD 74 shapes on M8 and M9, VSS 75 shapes on M8 and M9, obstructions on M1 M2 M3 M4 M5 M6 M7
  LEF pins equal release 1.2's: 1213 pin blocks
  LIBERTY CHECK PASS: 30 groups and 32 clock pins of 6 views, 104 port figures and 64 insertions within 5 ps
  EAST ARC CHECK PASS: 6 figures of 6 views within their limits

- The GDS is the final stage's, on which sign-off's drc and lvs ran.
- The SDC views time the layout with the hand-off SPEF as sign-off did: the
  same worst setup and hold in every mode and corner, but for SHIFT's slow
  hold, which reads 0.6 ps higher.
- The six Liberty views were written one corner a session and from the
  constraints without the driving cell. ``pcie_cpl_tready``'s
  clock-to-output is 283.2 ps in the FULL slow view (limit 320 ps) and
  187.4 ps in the FULL fast view, and 287.3 ps in the HALF slow view (limit
  640 ps). No east input needs hold from the pin: at most -6.2 ps in FULL
  fast and -2.9 ps in HALF fast (``pcie_cpl_thdr[5]``).
- A development build of the same commit wrote the same views: every view
  but the SPEF files is byte-identical, and the SPEF files differ in their
  date line only.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
``09f53c8``, which holds the recording run's rows, with an empty ``build/``.
Its final DEF and routed netlist are byte-identical to the recording run's.
The sign-off command took 99 minutes and the whole run 114; every own check
passed again::

  PASS  slack        66 of 66 items passed, 806 s
  PASS  clocks       21 of 21 items passed, 5906 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dundalk_dma: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Release 2.0 is commit ``09f53c8``.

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
- On the frozen outline's first layout, hold was +0.2 ps at SHIFT FF on a
  path from the APB tree to the core tree, which the layout tool's timer read
  at +9.1 ps, so the SHIFT round left it (Hold across trees in SHIFT).

Not done in this record: any change for the east input chain and the east
output margin (Margins against release 1.2). The hand-off views were not
written again from the release run's build, whose final DEF and netlist are
byte-identical to the recording run's.
