r13: a new ring in error with a block open, stale tags within the time-out
==========================================================================

Two defects of the RTL of record r12 (``e1e4454``) were mended at their
cause, each with bench cases that fail on that RTL. The layout was built
again from the new RTL with record r12's flow, outline and pins. On that
flow the routed core skew came to 81.5 ps, over the 80 ps limit, so the east
branch's skew target on placement estimates was lowered from 80 to 74 ps.

RTL repairs
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Defect
     - Repair
     - Commit
   * - A stream in error with a block open refused every ring-setup write
       before ``CLEAR_ERROR``. The open slot of its block stays in the stream
       buffer until the re-arm's discard, and the drained answer waited for
       the stream buffer to hold no slot of the stream.
     - For a disabled stream in error that is not re-arming, the drained
       answer needs only that the stream buffer holds no slot of it but its
       open slot (a new per-stream output of the stream buffer), besides
       nothing in the engine and no close on its way.
     - ``1c4ea67``
   * - A stream disabled and enabled again, or re-armed, with four reads on
       their way dropped every fragment until the completions came back,
       because a tag counted as lost as soon as it went stale.
     - Each tag has a lost bit, set at the epoch end that finds it stale and
       aged, the one at which a live read would expire. Admission rule 1
       takes the lost bits.
     - ``1c4ea67``

Both causes are independent of ``NUM_STREAMS``. The first repair changes
only the answer for a stream in error. The core still reads no ring setup of
such a stream until the re-arm, and during the re-arm the answer is no, so
the reason of the ring-setup crossing holds with the new wording. The second
adds four registers a stream. The stale time-out into error with cause 2
(record r12's fourth defect) is unchanged, so a stream whose reads are never
answered still stops taking fragments, and enters error if it holds data,
once the reads are past the time-out. Synthesis gives 70,714 cells (23,934
registers) against 70,337.

Testbench
---------

Each new case fails on the RTL of ``e1e4454``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Failure on the RTL of record r12
   * - New ring with a block open after a time-out (``errors``,
       ``ring_with_block_open``)
     - RING_LOG2 write of stream 4 refused for 2160 ns after ENABLE 0
       (STATUS 0x0000000d)
   * - The same after a failed completion
     - RING_LOG2 write of stream 4 refused for 2160 ns after ENABLE 0
       (STATUS 0x0000000b)
   * - Disable and enable with four reads on their way (``errors``,
       ``tags_stale_at_enable``)
     - stream 3 dropped its fragments with four tags stale and none lost
       (DROP_COUNT 6, expected 0, STATUS 0x00000000)
   * - Re-arm with ``CLEAR_ERROR | ENABLE`` and four reads on their way
     - the same
   * - ``short`` at S = 9 to 12, the disable and enable in two rounds (``make
       bench-streams``)
     - the disable-and-enable message for the last stream; 7 and 8 pass

``errors`` stops at its first failing case, so each later case was run on
the old RTL alone, in a copy of the bench without the cases before it. The
reference model now keeps stale and lost tags apart and refuses only four
lost tags. The cases of record r12 still pass: a stream whose four reads are
never answered is still refused at admission and the other streams go on,
and ring setup is still refused while a disabled stream drains.

On the repaired RTL the RING_LOG2 write is taken at its first try, 60 ns
after ``CTRL`` = 0, so the case's retry loop runs only on the old RTL. The
stale-tag case returns completions 400 to 500 core cycles after their reads,
not from 300: its register writes and fragments take up to about 330 cycles
after the reads leave, and an earlier completion can free a tag before the
fragments arrive, which would hide the defect. The case fails if a completion
of the stream is taken before its last beat has passed the input FIFO. The
bench's background ``RD_PTR`` writes pause during that case, since above
eight streams they delayed each ``CTRL`` write by about 120 ns. ``errors``
now simulates about 86 us against 76.

Layout
------

The flow of record r12, run on the new RTL (the development build of
``1c4ea67``), routed with no violation, and the sign-off command's slack
check passed every item, but the own clock report failed:

==========  ======  ==============  ==============
Mode        Corner  Setup (ps)      Hold (ps)
==========  ======  ==============  ==============
FULL        SS      +5.6            +24.5
FULL        FF      +120.5          +3.1
HALF        SS      +327.6          +24.5
HALF        FF      +415.1          +1.9
SHIFT       SS      +387.8          +24.5
SHIFT       FF      +425.2          +4.8
==========  ======  ==============  ==============

::

  CLOCK FULL  core pcie_gen5_clk sinks 19637  root  83.7  insertion min 206.6 mean 269.6 max 288.1  macros 10 min 223.6 max 265.5  skew  81.5  skew over 80
  CLOCK FULL  east output registers 395  budget 320  insertion min 209.9 max 220.5  least margin  12.8 at u_wreng.u_cpl.ready_q$_DFF_P_  met

The earliest core sinks were the east input registers
(``u_wreng.u_cpl.data_q[17]`` at 206.6 ps) and the latest were the block
builder's back end (``u_block.u_back.g_word[5].word_q[*]`` at 288.1 ps). The
tree stage had placed the east branch 78.4 ps behind the main tree's latest
register on placement estimates (240.5 against 318.9 ps), with a BUFx10 head,
within its 80 ps target. Routed, the branch sped up by 34 ps and the main
tree by 31 ps, so the skew rose 3.1 ps over the estimate, where record r12's
layout had routed 6.7 ps under it.

The tree stage's target was tried at 76 and 74 ps on the same placement,
each run through routing, the clock report and the slack check:

=======================================  ==============  ==============  ==============
Figure                                   Target 80       Target 76       Target 74
=======================================  ==============  ==============  ==============
East head, estimate of its earliest      BUFx10, 240.5   BUFx8, 244.5    BUFx5, 249.0
register (ps)
Core skew, routed, FULL                  81.5 ps         77.6 ps         73.9 ps
East registers' least margin (own)       12.8 ps         10.4 ps         6.5 ps
FULL SS setup (sign-off)                 +5.6 ps         +9.1 ps         +3.2 ps
East output setup (sign-off)             +11.0 ps        +9.1 ps         +4.6 ps
Worst hold, FULL and HALF (sign-off)     +1.9 ps         +0.5 ps         +6.2 ps
=======================================  ==============  ==============  ==============

The worst hold in each is an east input at HALF FF, whose figure moves with
the hold rounds' choices rather than with the branch's delay: the layout
tool read it at +5.2 ps after the round at 76 and +6.5 ps at 74. At 74 the
skew keeps 6.1 ps of its limit and the east outputs 4.6 ps of theirs, so 74
was taken (``beb9dd3``). A larger hold uncertainty on the east input
registers in the FULL and HALF rounds was also written, to cover the 76 ps
layout's +0.5 ps, but at 74 the east inputs already had +6.2 ps of hold and
only +3.2 ps of setup, so it was not committed.

The recording run on ``beb9dd3``
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
``beb9dd3`` with an empty ``build/``. It built a final DEF byte-identical to
that of the 74 ps development layout, and the sign-off command passed 28
checks (the verdict lines are in ``runs/r13_signoff_excerpts.txt``)::

  PASS  slack        66 of 66 items passed, 1539 s
  PASS  mutants      2 of 2 items passed, 3916 s
          note: survivor 28 (all): rtl/dundalk_block_front.sv:139: bit 0 of a constant inverted in 'position[31:13] + 19'd1', in the logic of u_block.u_front.rearm_after
  PASS  clocks       21 of 21 items passed, 8948 s
  SIGNOFF PASS dundalk_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 173 minutes. Every own check passed. The clock report on
the final layout::

  CLOCK FULL  core pcie_gen5_clk sinks 19637  root  84.7  insertion min 215.9 mean 271.1 max 289.9  macros 10 min 224.5 max 266.7  skew  73.9  met
  CLOCK FULL  det  det_25g_clk   sinks  3485  root  77.0  insertion min 196.2 mean 214.4 max 226.6  macros  4 min 196.2 max 221.6  skew  30.4  met
  CLOCK FULL  east output registers 395  budget 320  insertion min 219.0 max 227.2  least margin   6.5 at u_wreng.u_cpl.ready_q$_DFF_P_  met
  CLOCK SHIFT core scan_clk      sinks 19637  root  95.0  insertion min 234.9 mean 283.5 max 303.0  macros 10 min 234.9 max 277.1  skew  68.1  met

The worst FULL setup is an east input (``pcie_cpl_tdata[93]`` into
``u_wreng.u_cpl.data_q[69]``, +3.2 ps) and the worst east output is
``pcie_cpl_tready`` at +4.6 ps. The worst hold is +5.8 ps between registers
at SHIFT FF (``u_wreng.s2_tag_q[0]`` to ``u_wreng.u_rq.header_q[76]``).
The detector skew fell from 63.9 to 30.4 ps because the ingest macros' write
clocks, still the domain's earliest sinks, arrive later in this tree (196.2
against 170.4 ps).

Against record r12 (its recording run on ``3f92f9a``):

=============================================  ============  ============
Figure                                         r12           r13
=============================================  ============  ============
FULL setup, SS                                 +2.8 ps       +3.2 ps
East output setup, FULL SS                     +2.8 ps       +4.6 ps
Worst hold                                     +5.7 ps       +5.8 ps
Register hold, FULL FF and SHIFT FF            +6.5, +6.4    +6.3, +5.8
Core skew, FULL and SHIFT (every sink)         68.3, 74.4    73.9, 68.1
Detector skew, FULL                            63.9 ps       30.4 ps
Insertion, worst                               305.2 ps      303.0 ps
Synthesized cells (sign-off's count)           70,327        70,704
Placed cells                                   81,893        82,260
Hold buffers and delay cells                   7,953         7,767
Scan flops                                     23,986        24,010
IR drop, VDD and VSS                           1.24, 1.58%   1.24, 1.74%
Power (TT, workload)                           107.0 mW      107.8 mW
Bench run time                                 13.9 s        15.1 s
Coverage, lines and branches                   98.98, 98.34  98.98, 98.34
Mutants, all and control                       29/30, 20/20  29/30, 20/20
=============================================  ============  ============

The 24 more scan flops are the lost bits, four a stream. CI on a clean clone
of ``beb9dd3`` with an empty ``HOME`` and 4 threads passed in 33 minutes
beside the recording run, ``make bench-streams`` among its steps.

Hand-off
--------

``make handoff THREADS=8`` on the recording run's layout and its sign-off
report took 31 minutes. Every view check passed, and each failed on its
damaged input::

  SUPPLY check pass: 197100 cells, each with VDD and VSS, as many as the DEF places
  SDC check pass: 6 mode and corner runs within 2 ps of sign-off
  LEF check pass: 1211 signal pins, VDD 74 shapes on M8 and M9, VSS 75 shapes on M8 and M9, obstructions on M1 M2 M3 M4 M5 M6 M7
  LEF pins equal release 1.2's: 1213 pin blocks
  LIBERTY CHECK PASS: 30 groups and 32 clock pins of 6 views, 104 port figures and 64 insertions within 5 ps
  EAST full_slow  out max pcie_gen5_clk   292.22 ps  pcie_cpl_tready      limit 320  395 outputs            PASS
  EAST full_fast  out max pcie_gen5_clk   188.65 ps  pcie_cpl_tready                 395 outputs            not judged
  EAST ARC CHECK PASS: 6 figures of 6 views within their limits

``pcie_cpl_tready``'s clock-to-output reads 292.2 ps in the FULL slow view
and 188.7 ps in the fast one, against 293.2 and 197.4 ps in record r12.

Not run or not checked
----------------------

- No release run (``SIGNOFF_FLAGS=--release``) was made on this layout, so
  release 2.0 remains the last release.
- The target runs at 76 and 74 ps ran the tree stage onwards with 6 threads
  on a placement made with 8. The recording run, on 8 threads throughout,
  built a final DEF byte-identical to the 74 ps run's.
- The layout run with the hold-uncertainty change for the east input
  registers was stopped in its FULL round, so the change was never judged,
  and it is not in the repository.
- The interface note's figures that record r12 measured in scratch
  harnesses (the idle flush's closing time, the 500-cycle completion latency
  and the rate change's step 2 bound) were not measured again on the new RTL.
  Neither repair touches the paths they measure.
- The old guard's window overflow and review case 50 still have no bench
  case.
- The east input and output margins were not worked on beyond the choice of
  the skew target.
