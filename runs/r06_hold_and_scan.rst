r06: scan chains by clock leaf, hold repair after global routing
=================================================================

Layout runs of the frozen RTL on commits ``464f7dc`` and ``6ae94c7``, each
from the scan stage to the final database with the flow's own reports
(``make final``, ``make timing``, ``scripts/hold_buffers.tcl``). The starting
point is the flow of ``dab9b24`` rebuilt on this machine, which gave 11,802
hold buffers.

Scan links
----------

Chains were stitched by place after the first placement, before any tree
existed, so nearly every link joined flops on different leaves. The leaves
of one tree spread by up to 37 ps at the tree stage, and at the fast corner a
QN-to-SI link has only the clock-to-output time against 10 ps of hold
uncertainty, the SI hold time and the derates on the clock paths that the
two flops do not share::

  u_realign.s2_data[56]/CLK   176.7   launch leaf
  u_realign.s1_data[59]/CLK   219.8   capture leaf
  hold11008 (HB2xp67)          26.2   padding on the link

The tree stage now stitches every chain again once the tree is built. Each
stretch of one tree is walked leaf by leaf, the leaves in the order in which
the old chain reached them with a look-ahead of 16 leaves that picks the one
with the earliest clock, and the flops of a leaf by nearest neighbour. Each
chain keeps its flops, its ends and the lockup latch with the flop ahead of
it, so lengths (1,452 to 1,486) and balance (2.3%) do not change. Of the
23,654 links, 2,208 still change leaf.

A first version of the restitching moved the input of a load buffer on the
``scan_out`` path that also drove logic. The equivalence checker, run with
registers paired between the placed netlist and the tree stage's, named the
six ``u_sbuf.head_window_q`` registers that it changed, and the sign-off
equivalence check failed on the same six. The port buffer's input is now
moved instead, and a buffer goes only when nothing else loads it. The proof
of the tree stage's netlist against the RTL then passed.

Register-to-register hold
-------------------------

The hold buffers were counted by launch and capture group, and each buffered
endpoint's worst hold path at the fast corner was split into the capture
clock's lead over the launch clock and the slack left without the buffers.
On the layout with chains by leaf (``464f7dc``), 1,731 of the 2,050 register
endpoints and 757 of the 940 scan links met hold even without their buffers
once routed and extracted; 266 had a short data path and 53 (183 on scan
links) needed the buffers only for the lead of the capture leaf. The tree
stage had repaired hold on placement estimates. Limiting the tree's skew
(``-max_skew 15``) took the core tree from 37 to 31 ps at the tree stage and
added 208 hold buffers, and evening the trees out afterwards changed no cell,
so neither was kept. Hold is now repaired from global routing on, in FULL and
SHIFT, and once more on extracted wires.

Hold buffers by class
---------------------

Counts and cell area of the hold repair's buffers on the final database,
classified by ``scripts/hold_buffers.tcl``:

==============================  =================  =================  =================
Class                           ``dab9b24``        ``464f7dc``        ``6ae94c7``
==============================  =================  =================  =================
Scan links (QN to SI)           8,299 / 525.3      953 / 59.0         884 / 55.6
Register, other leaf, one tree  1,805 / 107.6      1,725 / 102.8      648 / 40.2
Register, same leaf             100 / 7.9          98 / 7.6           103 / 8.9
Register, to an SRAM            6 / 0.4            9 / 0.6            47 / 3.5
Register, clock mux             2 / 0.1            3 / 0.2            4 / 0.2
Register, from a port           33 / 2.0           34 / 2.0           26 / 1.9
Register, unconstrained FULL    52 / 4.0           55 / 4.1           40 / 3.4
Port inputs                     1,218 / 97.0       1,189 / 95.4       1,026 / 85.6
SRAM inputs                     287 / 20.6         286 / 20.5         182 / 12.8
Total                           11,802 / 764.9     4,352 / 292.2      2,960 / 212.1
==============================  =================  =================  =================

Figures are buffers / um2. No buffer sits between two trees: every path
between trees is a crossing with its hold cut. The unconstrained ones serve
SHIFT paths.

Slack from the flow's report on the final database (ps, worst setup at the
slow corner and worst hold at the fast corner):

==========  ======================  ======================
Mode        ``464f7dc``             ``6ae94c7``
==========  ======================  ======================
FULL        +67.3 / +2.9            +42.3 / +2.0
HALF        +358.5 / +2.9           +352.2 / +2.2
SHIFT       +387.2 / +2.9           +386.7 / +3.8
==========  ======================  ======================

The setup lost in FULL is the price of hold buffers placed into a routed
design. Routing had no violation after detailed routing in every run.

Slew of the scan-mode nets
--------------------------

``scan_mode`` now has a port buffer like ``scan_en``, but the inverted net
that feeds the mux request gates still came to 0.3335 ns at the slow corner
in sign-off, over the 0.32 ns limit. The net is constant in every mode, and
repair passes constant nets by. The new ECO stage (``6_eco``) lifts the case
on ``scan_mode`` for one repair on extracted wires, which resized one cell
and added one buffer, and sign-off's electrical check passed 19 of 19 items.

Congestion in front of the stream buffer
----------------------------------------

Global routing reads its tightest area inside the stream-buffer banks' pin
strip, at x = 126.5 to 128.8 um, where all pins of the four banks stand on
M4 along their west edges::

  [INFO GRT-9011] Tightest area (127.7, 52.4) (130.0, 54.7) um: 120% of what
  detailed routing can fill; 3.0% of the die is above 100%.

A strip 10 um deep in front of the banks, held to 50% cell density during
global placement, left it at 122% and 3.3%, since the crowding lies over the
macros' own pin access and not among the cells. The change was not kept. The
detailed router closes the area with no violation in every run, and the
overall use of the routing layers is 21%.

On ``6ae94c7`` the split reads 185 register ends with a short data path and
none for the tree alone, and 154 scan links that need their buffers for the
capture leaf's lead. 762 register ends and 702 scan links still meet hold
without their buffers' delay once extracted, because global routing
foretells the wires only roughly.

Not done in these runs: the sign-off command's whole run on ``6ae94c7`` (see
r07), useful skew for the 154 scan links, and a recovery of the buffers that
extraction shows to be more than needed.
