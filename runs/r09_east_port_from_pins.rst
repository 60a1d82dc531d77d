r09: east port timed from the clock pins, release 1.1
=====================================================

The locked limits now count the east port budgets (``pcie_rq_*``,
``pcie_cpl_*``) from the clock pin in FULL and HALF. This record gives the
first run against them, the cause of each miss, the changes to the clock
structure and the flow, and the whole sign-off run that recorded the
figures of release 1.1.

First run against the new lock
------------------------------

The constraints were changed to give the east budgets on ``pcie_gen5_clk``
and ``pcie_gen4_clk`` without a reference register, and sign-off's slack,
clocks and sdc checks ran on the release 1.0 layout (commit ``c9e6539`` with
that constraint change, layout of record r07)::

  FAIL  slack        58 of 66 items passed
    fail output_setup/FULL/SS: -0.1632 ns, u_wreng.u_rq.data_q[29]$_DFF_P_/QN to
         pcie_rq_tdata[29]; 395 of 448 endpoints miss
    fail output_setup/FULL/TT: -0.032572 ns; 385 of 448 endpoints miss
    fail hold/FULL/SS: -0.19869 ns, pcie_cpl_tvalid to u_wreng.u_cpl.valid_q$_DFF_P_/D;
         221 of 48851 endpoints miss
    fail hold/FULL/TT, hold/FULL/FF: -0.16493, -0.1452 ns; 221 endpoints
    fail hold/HALF/SS, TT, FF: -0.19786, -0.16395, -0.14425 ns; 221 endpoints
  PASS  clocks       27 of 27 items passed
  PASS  sdc          34 of 34 items passed

Causes:

- Outputs. The east output registers' clock arrived at about 288 ps (SS,
  late), and their own path took 194 ps: an SDFHx1 flop (80 ps), an INVx1
  and, as the port driver, an HB1xp67 delay cell (100 ps) that the SHIFT hold
  repair had put there against the mean-referenced output hold. The limit is
  320 ps.
- Inputs. With the budgets counted from the mean, an east input needed no
  hold delay. From the pin, with a minimum delay of 0, each of the 221 input
  registers needs its insertion plus hold time and uncertainty as delay.
- HALF setup had room (640 ps), and no other item failed.

The clock report's gap
----------------------

Release 1.0's clock report gave 241.8 ps as the core tree's latest arrival
in FULL, and sign-off 270.2 ps as the mean arrival at the east port
registers. The layout tool's extraction reaches its timer only through a
parasitics file, which the report did not write and read back, so it timed
the tree without its extracted wires. On one east register of the r07
layout it read 202.5 ps, and 284.9 ps once the file was read back
(sign-off: 287.9 ps). The report, the hold-buffer table and the flow now read
every extraction back for both corners, with the kit's via resistances. The
report also left the macros out of the skew (they are clocked early on
purpose) and counts them for insertion only.

Attempts on the clock structure
-------------------------------

These were development runs on working trees between commits ``c9e6539``
and ``0151c4b``, each routed with ``make final`` and timed by the clock
report or by ``signoff run --only slack``; the figures belong to those
uncommitted states and are not reproducible from one commit. The condition
that the review found (case 24) decides the structure: the
main tree's latest register may be at most 80 + 320 - P - s ps after the pin
edge, with P the worst east output path and s the branch's spread. Release
1.0's main tree reached 320 ps. Each attempt was routed and timed:

=====================================================  ===========================================
Attempt                                                Result (SS, late, routed)
=====================================================  ===========================================
Core mux in front of the east strip                    main tree 312 to 368 ps, over 350 ps
Clock gates copied by the tree builder, one call       gated registers up to 1.1 ns late (CTS)
Clock gates hung high on the main tree after it        ungated registers 298 to 387 ps (CTS)
Clock gates at their registers' middle, OR3 at X4      main tree 255 to 310 ps, branch 258 to 267
BUFx12/16f/24 tree buffers as well                     main tree up to 288 ps, skew 75 ps
Branch from an OR3 copy with its own scan delay        SHIFT output hold no longer pads east outputs
NOR2 for the inverter and AND2 before cpl_tready       last east output from -1.1 to +8.4 ps
=====================================================  ===========================================

The clock gates stood beside their enable logic, up to 80 um from the
middle of the registers that they gate, and their trees were the deepest
part of the core tree. The SHIFT output hold against the mean had put one
or two delay buffers on every east output, each of which cost its FULL setup
from the pin 15 to 18 ps; the branch now meets the core tree's mean in SHIFT
through delay on its OR3 copy's scan input only.

What the flow does now
----------------------

- Tree stage. The east port registers come off the core root before the
  trees are built. The clock gates move to the middle of their registers,
  the core OR3 becomes OR3x4, and the trees are built (gated branches first,
  then the roots with a 40 ps bound on skew) from BUFx12, BUFx16f and BUFx24.
  Each macro clock then hangs on a chain of buffers from a tree net two
  levels above its nearest leaf. The east branch is built from its own OR3
  copy and head buffer without balancing; it needed no head delay. East
  output registers become SDFHx4 SLVT and their port buffers BUFx12f, the
  inverter and AND2 before ``pcie_cpl_tready`` one NOR2, and the nets from
  each register's first gate to its port are held against hold repair.
- Global route. In SHIFT the OR3 copy's scan input gets delay buffers until
  the branch reaches the core tree's mean; hold is repaired in FULL without
  margin and in SHIFT without margin.
- Extracted wires. Hold is repaired again in SHIFT with 8 ps of margin and in
  FULL with 5 ps, since the sign-off's own extraction read SHIFT's crossings
  from the detector side up to 6 ps worse.

Hold buffers by class
---------------------

Counts and cell area of the hold repair's buffers on the final database,
classified by ``scripts/hold_buffers.tcl`` (buffers / um2). Release 1.0 is
the layout of record r07; release 1.1 that of this run. The classes of the
east branch did not exist before.

====================================  ===================  ===================
Class                                 Release 1.0          Release 1.1
====================================  ===================  ===================
Port inputs                           1,026 / 85.6         1,949 / 177.7
Port inputs, of them east             not counted apart    1,327 / 125.6
Register, from the east branch        n/a                  334 / 28.2
Register, into the east branch        n/a                  25 / 2.1
Register, other leaf, one tree        648 / 40.2           880 / 56.8
Register, same leaf                   103 / 8.9            20 / 1.4
Register, to an SRAM                  47 / 3.5             48 / 3.6
Register, clock mux                   4 / 0.2              1 / 0.1
Register, from a port                 26 / 1.9             35 / 2.4
Register, unconstrained in FULL       40 / 3.4             19 / 1.7
Scan links                            884 / 55.6           726 / 44.1
Scan links, of them on one leaf       not counted apart    10 / 0.6
Scan links leaving the east branch    n/a                  0
SRAM inputs                           182 / 12.8           375 / 26.9
Total                                 2,960 / 212.1        4,412 / 344.9
====================================  ===================  ===================

The east inputs cost 1,327 delay cells and 125.6 um2 (about six a register
behind the 221 east inputs). The hold repair places them on each input's own
path between its port buffer and its register, in the east strip; the
global-route congestion map reads as before, with the stream-buffer banks'
pin strip at 124% (122% in release 1.0) and 3.0% of the die over 100%
(3.1%). No scan link leaves the east branch with a hold buffer, since in
SHIFT the branch arrives at the core tree's mean. The SRAM inputs doubled
because the macro clocks now pass a chain of buffers and arrive later.

The recording run on ``9850f96``
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit ``9850f96`` with an empty ``build/``. Make rebuilt synthesis and every
layout stage (about 6 minutes); the layout is byte-identical to the one the
development runs above timed. The sign-off command took 107 minutes, most of
it in the SHIFT audit::

  ERROR clocks       0 of 1 items passed
    error run: [[timing.offset]] u_wreng.u_rq.data_q[*] matches no register
  SIGNOFF FAIL dundalk_dma (not signed off): 27 passed; failed: clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The 616 register names carry the synthesized suffix (``$_DFF_P_``), which the
patterns did not allow for. Each pattern now ends in ``$*`` and matches
exactly the 616 east port registers of the timed netlist, checked against its
23,698 register names. Every other check passed, and ``runs/signoff.csv``
holds the run's figures. The own checks that follow the command were
stopped, so that the release run could start on the commit with the record;
they run again there.

==============  ======  ==========================================================
Check           Items   Main figure
==============  ======  ==========================================================
slack           66      FULL SS setup +8.1 ps, worst hold +2.5 ps (SHIFT FF)
electrical      19      worst slew 0.2653 ns against 0.32 ns
sdc             34      the east budgets from the pin, the rest from the mean
constrained     26      every path bounded; the resets by set_max_delay alone
exceptions      3       79 exceptions over 6,066 of 148,067 endpoints
drc, lvs        3, 7    0 violations
routing         6       0 router violations, 778,690 um of wire
ir              2       VDD 1.29%, VSS 1.58% (limit 2%)
power           8       107.3 mW on the workload run, 72.8 mW of it in macros
equiv, rtl      6, 6    final and synthesized netlists equal to the RTL
gatesim, bench  24, 20  rq_beats_per_kcycle 1000
coverage        3       lines 98.7%, branches 97.9%
mutants         2       29 of 30 caught, 20 of 20 in control logic
size, goals     2, 2    72,187 cells; die 40,467 um2 (at most 40,469)
clocks          1       error, as above
==============  ======  ==========================================================

Slack in ps (setup / hold), from the sign-off figures:

=====  ===============  ===============  ===============
Mode   SS               TT               FF
=====  ===============  ===============  ===============
FULL   +8.1 / +15.2     +81.7 / +11.9    +118.6 / +5.8
HALF   +329.0 / +15.2   +401.8 / +12.1   +423.1 / +5.8
SHIFT  +388.4 / +20.3   +411.4 / +13.3   +425.9 / +2.5
=====  ===============  ===============  ===============

East port, from the pin, timed by the layout tool on sign-off's own
parasitics of this layout:

==========================  =================  =================
Figure                      Release 1.0 (r07)  Release 1.1 (r09)
==========================  =================  =================
Output setup, FULL SS       -163.2 ps          +13.6 ps
Input hold, FULL FF         -145.2 ps          +10.8 ps
Input hold, HALF FF         -144.3 ps          +10.9 ps
Input hold, FULL SS         -198.7 ps          +84.2 ps
Input setup, FULL SS        not measured       +8.1 ps
East register insertion     282.9 to 289.6 ps  209.9 to 218.2 ps
Core skew, FULL             51.6 ps            72.9 ps
Core insertion, worst       334.5 ps (SHIFT)   297.3 ps (SHIFT)
Hold buffers                2,960 / 212.1 um2  4,412 / 344.9 um2
Placed cells                82,498             83,411
Cell area                   14,623 um2         14,860 um2
==========================  =================  =================

The release 1.0 figures of the first four rows are sign-off's own (first
run above); its insertion, skew and worst insertion were measured with the
corrected clock report on the r07 layout. Input setup at SS is now the
tightest path of the block: the hold repair sizes each east input's delay at
the fast corner, and the delay cells are about twice as slow at the slow
corner, where the branch's insertion is only about 1.5 times as long.

The last three rows of release 1.1 come from the clock report of the release
run's own checks (below), on the same layout.

Hand-off views
--------------

``make handoff`` on the recorded layout (the development build's
``final.def``, byte-identical to the recording run's) passed every check and
every failing-input run:

- Supply netlist: 199,504 cells, each with VDD and VSS.
- SDC: the six mode and corner runs within 2 ps of sign-off; a copy with the
  core clock's budgets 20 ps tighter fails by 20.000 ps.
- LEF: 1,211 signal pins, M8 and M9 supply shapes, M1 to M7 obstructed.
- Liberty: 30 port groups and 32 clock pins of the six views within 5 ps of
  flat timing.
- East arcs: worst east clock-to-output 283.7 ps in full_slow (limit 320) and
  283.3 ps in half_slow (limit 640); worst east hold requirement -74.6 ps
  (full_slow), -10.3 ps (full_fast), -75.2 ps (half_slow) and -10.9 ps
  (half_fast). Copies of the FULL views with ``pcie_rq_tvalid``'s
  clock-to-output and ``pcie_rq_tready``'s hold raised by 400 ps fail, as do
  the release 1.0 views (443.2 ps, +204.6 ps).
- Corners: each Liberty view is written by a timer run that loads its own
  corner alone (``flow/handoff/corner.tcl``), so the fast views carry fast
  delays: worst east clock-to-output 187.7 ps in full_fast and 187.1 ps in
  half_fast, against 283.7 and 283.3 ps in the slow views. The SDC views are
  written with both corners loaded, but only to pick each reference
  register, whose name they give; the delays they write are those of the
  constraints as read.

The release run on ``ff22341``
------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
commit ``ff22341`` (the fixed patterns and the record) with an empty
``build/``. The layout is byte-identical to the recording run's. The
sign-off command took 98 minutes::

  PASS  clocks       21 of 21 items passed
    note: 616 listed registers are not held to the mean arrival
  PASS  record       21 of 21 items passed
  SIGNOFF PASS dundalk_dma: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Port registers of the detector and APB clocks stay within 9.6 ps and 7.1 ps
of their mean, and register clock pins reach 38.8 ps of slew at TT. Every
own check of ``make signoff`` passed on that checkout:

- Four-state reset simulation on the RTL and the routed netlist, and its
  failing run without ``pcie_rst_n``.
- Switch simulation: shortest phase 500 ps at the core mux and 640 ps at the
  detector mux, 6 rings byte-exact; its failing run shows 180 ps phases.
- SLVT share 6.1% of 83,411 cells; its failing run 37.5% of 8 cells.
- Scan shift of every chain, clocks parked low and high.
- Clock report in FULL, HALF and SHIFT: core skew 72.9, 72.8 and 32.1 ps,
  worst insertion 297.3 ps (SHIFT), all 395 east output registers within
  their limits (least margin +19.1 ps in FULL), clock slew at most 61.1 ps
  at SS, 53.5 ps at TT and 51.6 ps at FF; and its three failing inputs.
- Floorplan and scan rules, chains of 1,452 to 1,486 flops with one lockup
  latch.

That release left two gaps: no single ``--record`` run had passed (the
recorded figures came from the run on ``9850f96``, which the release run
compared item by item), and CI had not run on the final commit.

The recording run on ``110ad5d``
--------------------------------

Commit ``110ad5d`` tidies the flow without changing what it builds: the walk
that holds the east output nets and the NOR2 rewrite share three small
procedures, a stage's checksum now stops the build when an input file or a
settings section is missing, and two hold margin comments name their mode.
Its routed layout is byte-identical to the one above (same ``final.def``,
790 held nets, one NOR2).

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
``110ad5d`` with an empty ``build/`` took 98 minutes in all (the sign-off
command 88 of them) and passed, with every own check::

  PASS  slack        66 of 66 items passed
  PASS  clocks       21 of 21 items passed
    note: 616 listed registers are not held to the mean arrival
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dundalk_dma: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The ``runs/signoff.csv`` that it wrote is byte-identical to the one already
committed, so ``110ad5d`` itself holds the record of a passing run. Its
figures: setup +8.061 ps, hold +2.513 ps, 72,343 synthesized cells,
cell area 14,860 um2, 778,690 um of wire, 107.25 mW. The own checks gave the
figures listed above for the release run on ``ff22341``, line for line (clock
report, switch, SLVT share, scan shift, four-state reset, floorplan and
their failing inputs).

CI (``.ci/run``) on a clean clone of ``110ad5d`` with an empty ``HOME`` and 4
threads passed in 18 minutes, with the tree stage's equivalence proof
(EQUIVALENT), the floorplan check and the early checks; it shared the
machine with this recording run.

The release run on ``110ad5d``
------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a second clean checkout
of ``110ad5d`` with an empty ``build/`` took 105 minutes in all (the sign-off
command 95 of them; it ran beside the recording run's own checks for its
first minutes). The layout is byte-identical to the recording run's, and
every own check passed again::

  PASS  clocks       21 of 21 items passed
    note: 616 listed registers are not held to the mean arrival
  PASS  record       21 of 21 items passed
  SIGNOFF PASS dundalk_dma: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Release 1.1 is ``110ad5d``.

The release run on ``b961dd0``
------------------------------

Commit ``b961dd0`` moves ``port_net`` (now the port's own net in the
database) and ``is_scan_flop`` into the flow library and puts
``east_path_input`` above the walk that uses it. Every stage rebuilt to
byte-identical DEFs and routed netlist. CI (``.ci/run``) on a clean clone
with an empty ``HOME`` and 4 threads passed in 20 minutes, with the tree
stage's equivalence proof (EQUIVALENT). ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of ``b961dd0`` with
an empty ``build/`` took 101 minutes, gave the same ``final.def`` and passed,
with every own check::

  PASS  clocks       21 of 21 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS dundalk_dma: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
