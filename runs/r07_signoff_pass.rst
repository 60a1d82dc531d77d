r07: whole sign-off run, SIGNOFF PASS
=====================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit ``3972765`` with an empty ``build/``. Make rebuilt synthesis and every
layout stage from scratch (about 10 minutes), the sign-off command ran every
check and wrote ``runs/signoff.csv``, and the project's own checks followed.
The sign-off command took 87 minutes, 60 of them in the exceptions audit of
the three modes at SS, which runs one thread a mode.

::

  SIGNOFF PASS dundalk_dma: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``record`` is not judged in a run that writes the record. No row stands in
``signoff/pending``.

Checks
------

==============  ======  ==========================================================
Check           Items   Main figure
==============  ======  ==========================================================
slack           66      FULL SS setup +57.8 ps, worst hold +2.1 ps (FULL FF)
electrical      19      worst slew 0.2424 ns against 0.32 ns (SS)
clocks          27      port skew 3.0 ps core (limit 50), 18.7 ps detector (limit 64)
sdc             34      periods, uncertainty, derates and budgets as specified
constrained     26      every path bounded; the resets by set_max_delay alone
exceptions      3       79 exceptions over 6,066 of 148,067 endpoints
drc             3       0 violations; the deck ran on 87 of 432 windows
lvs             7       0 missing wires or cells; no LVS deck for the kit
routing         6       0 router violations, 788,760 um of wire
ir              2       VDD 1.24%, VSS 1.58% (limit 2%)
power           8       106.7 mW on the workload run, 72.8 mW of it in macros
equiv, rtl      6, 6    final and synthesized netlists equal to the RTL
gatesim         24      12 runs on both netlists from random starts and all ones
bench           20      rq_beats_per_kcycle 1000
coverage        3       lines 98.7%, branches 97.9%
mutants         2       29 of 30 caught, 20 of 20 in control logic
size, goals     2, 2    72,187 cells; die 40,467 um2 (at most 40,469)
==============  ======  ==========================================================

Slack in ps (setup / hold), from the sign-off figures:

=====  ===============  ===============  ===============
Mode   SS               TT               FF
=====  ===============  ===============  ===============
FULL   +57.8 / +19.8    +166.9 / +6.5    +204.0 / +2.1
HALF   +355.4 / +19.8   +409.3 / +6.8    +422.0 / +2.4
SHIFT  +388.6 / +12.2   +411.2 / +7.7    +425.4 / +3.7
=====  ===============  ===============  ===============

The gating checks of the combining gates exist in FULL and HALF at SS, TT
and FF (six setup and six hold items); SHIFT has none, since ``scan_mode``
holds the enables constant.

Own checks
----------

All passed, each failing-input run failed as it must::

  CLOCK FULL  core pcie_gen5_clk sinks 19325 ... max 241.8  skew  67.7  met
  CLOCK FULL  det  det_25g_clk   sinks  3469 ... max 188.4  skew  34.3  met
  CLOCK SHIFT core scan_clk      sinks 19325 ... max 252.7  skew  67.7  met
  CLOCK SHIFT det  scan_clk      sinks  3469 ... max 242.1  skew  34.8  met
  CLOCK SHIFT apb  scan_clk      sinks   898 ... max 265.4  skew  20.7  met
  SWITCH core mux shortest high 500 ps, shortest low 500 ps, limit 500 ps
  SWITCH detector mux shortest high 640 ps, shortest low 640 ps, limit 640 ps
  SWITCH rings byte-exact: 6 streams, 37 blocks, 70304 bytes
  SLVT share 3.2% of 82498 cells pass, limit 25%
  XPROP PASS: 18499 samples, no control output unknown after any reset
  SCAN shift of 1550 cycles with clocks parked 0 done  (16 chains, 0 errors)
  SCAN shift of 1550 cycles with clocks parked 1 done  (16 chains, 0 errors)
  CHECK utilization pass: 0.567 of the core after placement
  CHECK chain lengths pass: 1452 to 1486 flops, longest 2.3% over the shortest

The scan shift ran on the routed netlist. The clock report judges insertion
(at most 350 ps from each clock pin through its mux) and skew (at most 80 ps
in the core and detector domains) at the slow corner in every mode; the
worst insertion is 265.4 ps (APB tree, SHIFT) and the worst skew 67.7 ps
(core). The SDC limits no clock slew, so none is judged beyond the Liberty
limits of the electrical check (clock slew 44.3 ps at worst).

Layout
------

82,498 placed cells (14,623 um2, 57.3% of the core with the macros), 2,960
hold buffers (212 um2, record r06), 16 scan chains of 1,452 to 1,486 flops
with one lockup latch.

.. image:: pictures/r07_final_layout.png

.. image:: pictures/r07_final_congestion.png

Not run or not judged: the ``--release`` bars (a run of its own after the
record, see r08), antenna rules (the kit has none), the DRC deck outside the
87 windows it drew.
