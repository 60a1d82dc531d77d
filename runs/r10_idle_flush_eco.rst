r10: idle flush, release 1.2, as a functional ECO
=================================================

Release 1.2 adds the idle flush (the specification, Idle flush) as a
functional ECO on release 1.1's routed database. The RTL and testbench
changes are patches in ``eco/``; release 1.1's RTL, testbench, constraints,
flow and scripts build the base layout as before. This record gives the base
rebuild, the edit, its repair, the sign-off runs and what failed on the way.

Base layout
-----------

``make final`` rebuilt release 1.1's layout from the unchanged files. Its
``final.def`` has the SHA-256 sum
``4c476b97c3b3914569f7ceadb23316dbca2086a85d1c4247c54998e6ac6bf048``, the
same as release 1.1's (record r09), in the working build and in the clean
checkouts of the runs below.

The edit
--------

The patched RTL is synthesized by the base synthesis script (72,489 cells
against 72,353 for release 1.1, 70 more flops). ``eco/cones.py`` then
matches the new netlist against the base layout's routed netlist: ports and
registers by name, then gate by gate, a gate whose function and inputs equal
those of a base gate (seen through the base layout's buffers and hold
cells) by that gate's output. What stays unmatched in the fan-in cones of the
new and changed registers is copied:

================================================  =====================
Item                                              Count
================================================  =====================
New registers (prescaler, counts, requested       70
bits, ``IDLE_FLUSH``)
Changed registers (``flush_pending``,             15
``apb_pslverr``, ``apb_prdata[7:0]``)
Nets of the new netlist matched in the base       36,170
Gates copied                                      568
Dead cells removed (old cones and their hold      140
buffers)
Clock leaves that take the new registers          14
Nets routed again by the edit                     1,113
Hold buffers of the repair (SHIFT 10, FULL 1,     11
HALF 0)
================================================  =====================

The changed registers are listed in the cone script with their reason; the
matcher finds no structural match for the inputs of 19,712 other registers,
because synthesis restructured them, and leaves them as they are. Sign-off's
equivalence of the ECO's netlist with the patched RTL's synthesis and with
the patched RTL shows that nothing else changed.

``eco/idle_flush.tcl`` takes release 1.1's ``final.odb``, removes the fill,
adds the gates and the registers as scan flops, moves the changed registers'
inputs, and removes gates left without a load. The new cells start at the
mean of the pins that they meet and are legalized with every base cell
locked. Each new register joins the nearest ungated leaf of its own clock
(at most six a leaf), and follows a flop of that leaf in its scan chain,
taking that flop's scan enable; the chain with the fewest flops is taken. The
edit routes only the nets whose pins changed, and the router ended with no
violation. ``eco/repair.tcl`` then repairs hold on extracted wires, one mode
a run, with the base cells held untouched.

.. image:: pictures/r10_eco_cells.png

The picture marks the new cells (green). The copied read-data cones of
``apb_prdata`` and the ``IDLE_FLUSH`` flops lie near the south edge, the
timer near the block builder's front.

Chains after the splice run from 1,452 to 1,499 flops (3.2% over the
shortest; 10% allowed), with one lockup latch as before. The eight
``IDLE_FLUSH`` flops sit in the APB stretch of chain 5.

Slack before and after
----------------------

Sign-off's slack in ps, release 1.1 (the release run on ``b961dd0``) and
release 1.2 (the recording run on ``c3a715a``; the release run on
``9f54626`` gave the same figures). Setup at every corner and the
output setup from the clock pins did not move; the worst hold moved because
the old read-data cones went and the new flops' paths came.

==========  ========  ==========  =======  ==========  =======
Mode        Corner    Setup 1.1   1.2      Hold 1.1    1.2
==========  ========  ==========  =======  ==========  =======
FULL        SS        +8.1        +8.1     +15.2       +23.2
FULL        TT        +132.5      +132.5   +11.9       +13.3
FULL        FF        +199.3      +199.3   +5.8        +5.9
HALF        SS        +329.0      +329.0   +15.2       +23.2
HALF        FF        +425.9      +425.9   +5.8        +5.8
SHIFT       SS        +388.4      +388.4   +20.3       +18.4
SHIFT       FF        +425.9      +425.9   +2.5        +2.8
==========  ========  ==========  =======  ==========  =======

East output setup from the pin stays +13.2 ps (FULL, SS) and +332.8 ps
(HALF). The clock report on the ECO's final database gives the release 1.1
figures: core skew 72.9 ps (FULL), 72.8 ps (HALF), 32.1 ps (SHIFT); worst
insertion 297.3 ps (SHIFT); least east register margin +19.1 ps; clock slew
61.1, 53.5 and 51.6 ps at SS, TT and FF.

Frozen comparison
-----------------

Against release 1.1's ``final.def``, sign-off's frozen check passed all six
items (pins, pin order, outline, placement, clock tree) with 140 removed
cells and the 70 new clock sinks listed as exceptions: 649 cells added, 140
removed, 0 resized, 0 moved, 1,421 nets rerouted. The goals (at most 1,000
cells added, none moved) passed.

What failed on the way
----------------------

- The first edit tied new gates straight to the APB input ports, and
  sign-off's electrical check failed on 18 ports that met logic without a
  port buffer. New gates now read an input behind its port buffer and the
  buffers that follow while they are its only load.
- A hold repair of all three modes in one session left FULL and HALF
  untimed: this layout tool's second ``set_mode`` gives the mode no scene
  (STA-3373), so the session timed SHIFT three times. The repair now runs
  one mode a process. The base flow's routing stage has the same pattern,
  so its last FULL round on extracted wires inserted nothing; release 1.1
  passed sign-off regardless, and its flow is left as it is.
- The floorplan check counted the fill of a routed database as placed cells
  (0.954 of the core); it now leaves out fill and decap cells (0.580 on the
  ECO, 0.569 on release 1.1's tree stage as before).
- The GDS rule named the DEF, which the repair writes beside the database,
  so make kept a stale GDS and sign-off's LVS and DRC found 3,924 cells out
  of place. The GDS now follows the database; LVS (7 of 7) and DRC (3 of 3)
  passed on the new GDS.
- An independent review of the new sections found that a timer request
  after ``CLEAR_ERROR`` could publish the block that an error had lost
  (review case 34). The timer now waits while the stream's re-arm waits. A
  close armed before the error still outlives it, as ``FLUSH`` does in
  release 1.1; this is open (the interface note, Error state).

Sign-off runs
-------------

The whole development run on the working build (commit ``ebfcbce`` with the
release 1.1 testbench, before the testbench patch) passed every check but
the record (no row yet), DRC and LVS (the stale GDS, above): 27 passed, 69
minutes. Its figures: setup +8.062 ps, hold +2.814 ps, 72,479 synthesized
cells, cell area 14,927 um2, 791,111 um of wire, 107.4 mW, IR drop 1.58%.

The recording run
-----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
``c3a715a`` (the testbench patch in) with an empty ``build/`` rebuilt
release 1.1's layout (the ``final.def`` sum above), applied the ECO (the
same ``final.def`` as the working build,
``7bfa8039689253252f6bf4ae00b0517be99b1bb35e33291577938e75b5467660``) and
passed, with every own check on the ECO's layout::

  PASS  frozen       6 of 6 items passed
    note: placement: frozen.except allows 140 changes
    note: clock_tree: frozen.except allows 70 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        66 of 66 items passed
  PASS  bench        20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
    note: survivor 28 (all): dundalk_block_front.sv:137: bit 0 of a constant
          inverted in 'position[31:13] + 19'd1'
  PASS  clocks       21 of 21 items passed
  PASS  goals        4 of 4 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dundalk_dma_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The sign-off command took 109 minutes of the run (125 minutes in all). Its
figures equal those of the development run above, and coverage reached
98.95% of lines and 98.18% of branches; mutants 29 of 30 over all modules
and 20 of 20 in control logic, every idle-flush mutant drawn caught (the one
survivor is release 1.1's). The own checks on the ECO's layout:

- Release 1.1 bench on the changed design: 24 of 24 (every run on the
  patched RTL and on the ECO's routed netlist); with ``IDLE_FLUSH`` moved to
  0x024 it fails (``unmapped 0x024 reads 0x000000ff``).
- Floorplan and scan check: pass; utilization 0.580, 23,739 scan flops and
  none plain, chains 1,452 to 1,499 flops (3.2%).
- Scan shift of 1,563 cycles through every chain, clocks parked 0 and 1.
- Four-state reset, patched RTL and routed netlist: pass (and fails with
  ``pcie_rst_n`` never asserted).
- Switch simulation on the routed netlist: shortest phases 500 ps (core)
  and 640 ps (detector), 6 rings byte-exact (37 blocks); fails with the Gen5
  enable flops bypassed.
- Clock report: as given above; its failing cases on the base tree stage
  fail as they must.
- SLVT share 6.0% of 83,920 cells (fails on the 3-in-8 netlist).

CI (``.ci/run``) on a clean clone of ``c3a715a`` with an empty ``HOME`` and 4
threads passed in 23 minutes beside the recording run: release 1.1's lock,
design, bench, mutants and coverage, the ECO configuration's design and
bench on the patched copies, the tree stage's equivalence (EQUIVALENT), the
floorplan check and its failing copy, the scan shift and the early checks.
CI passed again on ``d67a593`` (the commit with the csv rows), in 15 minutes
with 8 threads.

The recording run wrote the 19 rows of ``dundalk_dma_eco`` into
``runs/signoff.csv``, which are committed in ``d67a593``; release 1.1's rows
are unchanged.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
``9f54626`` (which holds the recording run's ``runs/signoff.csv`` rows) with
an empty ``build/`` rebuilt release 1.1's layout and the ECO, with the same
``final.def`` sums as above (``4c476b97...f048`` and ``7bfa8039...7660``),
and passed, with every own check on the ECO's layout. Its verdict lines are
in ``runs/r10_release_signoff.txt``; the end of them::

  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dundalk_dma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command took 104 minutes of the run (123 minutes in all). The
record check compared its figures with the recording run's csv rows and
passed all 21 items, and its bench check ran the twelve runs in 7.9 s
(``rtl_simulation_s``). Each own check gave the figure listed for the
recording run above, and each failing input failed. The run left 6.9 GB in
``build/``. The pictures of this record (``r10_eco_cells.png`` above and
``r10_final_layout.png``) are of the working build's ECO layout, whose
``final.def`` has the same sum as this run's: redrawn by ``make eco-picture
RUN=r10`` after the run, they differ from the committed ones in no pixel
(ImageMagick's ``compare -metric AE``).

A first release run on the same commit stopped part way when the machine's
disk filled with old build folders; CI beside it failed its early timing
checks with empty timer logs for the same cause. Both were started again
from clean checkouts once the folders were removed, and the run above is
the second.

CI (``.ci/run``) on a clean clone of ``9f54626`` with an empty ``HOME`` and
4 threads passed in 21 minutes beside the release run.

Hand-off
--------

``make eco-handoff THREADS=8`` in the release run's checkout, after that run,
rebuilt the views from its ECO layout and checked them, the SDC comparison
against the release run's sign-off figures. Every check passed (23
minutes): the supply netlist (199,653 cells with VDD and VSS), the SDC
check (6 mode and corner runs within 2 ps of sign-off), the LEF check
(1,211 signal pins), the Liberty check (30 groups and 32 clock pins of 6
views within 5 ps), the east arcs (FULL slow clock-to-output 283.65 ps
against 320, HALF 283.27 ps against 640; worst fast hold requirement
-10.30 ps in FULL and -10.92 ps in HALF), and the LEF's 1,213 pin blocks
equal release 1.1's. Each check's damaged input failed as it must. The
views are written one corner a session, without ``set_driving_cell``, so
the fast views carry fast figures (``pcie_rq_tvalid`` clock-to-output
263.88 ps slow, 174.92 ps fast at the first transition).
