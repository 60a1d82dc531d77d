Dundalk-DMA integration notes
=============================

``dundalk_dma`` is a flat ASAP7 hard block of 170.32 x 237.60 um with ten
SRAM macros. Data enters from the detector aggregator on the west edge and
leaves for the PCIe controller on the east edge. The APB bus, the interrupts
and the scan ports use the south edge, and the north edge has no pins. Signals
use M1 to M7 only. The supply pins are the M9 straps, which the top feeds from
its flip-chip bump array.

Port behaviour and registers are in the interface note, and the internals
are in the specification. Each figure below names the run record or the
build file that it comes from.

Pins
----

Positions are pin centres in um from the lower left corner of the die, taken
from the DEF of the final stage. Buses run in bit order, bit 0 at the low
end (the south end on the east and west edges, the west end on the south
edge). Each group lies on one layer, and the groups follow each other along the
edge in the order of the tables.

East edge
~~~~~~~~~

The east edge is at x = 170.316. Completion pins fill the lower half and
request pins the upper half, with the core clocks and ``pcie_rst_n`` between
them at mid-height. Each pin was spread at an even step over its half and then
moved to the nearest M4 track, so neighbouring pins are 0.288 or 0.336 um
apart (0.32 um on average for completions, 0.29 um for requests). Each east
port register stands in the row of its pin.

=======================  ====  =====  ========  ========
Ports                    Dir   Layer  First y   Last y
=======================  ====  =====  ========  ========
pcie_cpl_tdata[255:0]    in    M4     1.260     81.996
pcie_cpl_thdr[95:0]      in    M4     82.284    112.380
pcie_cpl_tkeep[7:0]      in    M4     112.716   114.924
pcie_cpl_tlast           in    M4     115.260
pcie_cpl_tvalid          in    M4     115.548
pcie_cpl_tready          out   M4     115.884
pcie_rst_n               in    M4     118.236
pcie_gen4_clk            in    M4     118.620
pcie_gen5_clk            in    M4     119.004
pcie_rq_tdata[255:0]     out   M4     120.924   195.660
pcie_rq_thdr[127:0]      out   M4     195.948   233.148
pcie_rq_tkeep[7:0]       out   M4     233.436   235.500
pcie_rq_tlast            out   M4     235.788
pcie_rq_tvalid           out   M4     236.076
pcie_rq_tready           in    M4     236.364
=======================  ====  =====  ========  ========

West edge
~~~~~~~~~

The west edge is at x = 0. The detector stream is one group on M6 at a pitch
of 0.128 um. The detector clocks and ``det_rst_n`` are on M4 at the same
heights as the core clocks on the east edge, so they lie beside the upper end
of ``det_tdata`` on another layer.

=======================  ====  =====  ========  ========
Ports                    Dir   Layer  First y   Last y
=======================  ====  =====  ========  ========
det_tdata[255:0]         in    M6     88.720    121.360
det_rst_n                in    M4     118.236
det_10g_clk              in    M4     118.620
det_25g_clk              in    M4     119.004
det_tkeep[31:0]          in    M6     121.488   125.456
det_tid[3:0]             in    M6     125.584   125.968
det_tuser[31:0]          in    M6     126.096   130.064
det_tlast                in    M6     130.192
det_tvalid               in    M6     130.320
det_tready               out   M6     130.448
=======================  ====  =====  ========  ========

South edge
~~~~~~~~~~

The south edge is at y = 0. ``scan_clk`` is at the middle of the edge and
``apb_clk`` a quarter of the way along it. The APB and interrupt group lies
west of ``scan_clk`` on M5 at a pitch of 0.096 um, and the scan group east of
it on M7 at a pitch of 0.128 um.

=======================  ====  =====  ========  ========
Ports                    Dir   Layer  First x   Last x
=======================  ====  =====  ========  ========
apb_clk                  in    M5     42.588
apb_rst_n                in    M5     75.180
apb_paddr[11:0]          in    M5     75.276    76.332
apb_psel                 in    M5     76.428
apb_penable              in    M5     76.524
apb_pwrite               in    M5     76.620
apb_pwdata[31:0]         in    M5     76.716    79.692
apb_prdata[31:0]         out   M5     79.788    82.764
apb_pready               out   M5     82.860
apb_pslverr              out   M5     82.956
irq[1:0]                 out   M5     83.052    83.148
scan_clk                 in    M5     85.164
scan_mode                in    M7     114.192
scan_en                  in    M7     114.320
scan_in[15:0]            in    M7     114.448   116.368
scan_out[15:0]           out   M7     116.496   118.416
=======================  ====  =====  ========  ========

Clocks
------

The block has six clock pins, with the periods and uncertainties of the
specification (Clocks and modes). Each pin reaches its mux through one buffer
placed beside the pin, and each mux drives the root of one tree. The core mux
stands toward the east edge, the detector mux near the west edge and the APB
mux near the south edge. The detector clocks are asynchronous to the core
clocks, and the APB clock is asynchronous to both.

=================  ===========  ==================  ==================================
Pin                Period (ns)  Setup / hold        Feeds
                                uncertainty (ps)
=================  ===========  ==================  ==================================
``pcie_gen5_clk``  1.000        30 / 10             Core mux, leg A (FULL)
``pcie_gen4_clk``  2.000        60 / 10             Core mux, leg B (HALF)
``det_25g_clk``    1.280        38.4 / 10           Detector mux, leg A (FULL)
``det_10g_clk``    3.103        93.1 / 10           Detector mux, leg B (HALF)
``apb_clk``        10.000       300 / 10            APB mux, functional leg
``scan_clk``       10.000       300 / 10            Scan leg of all three muxes
=================  ===========  ==================  ==================================

The core and detector muxes are glitch-free. Each functional leg has a
two-flop enable chain on the leg's clock and an AND2 that gates the clock, and
one OR3 joins the two legs and the scan leg. A leg asks for its clock only
after the other leg's enable has fallen, and all enables are masked by
``scan_mode``. The APB mux has the functional leg and the scan leg only. The
clock thus crosses two gates from its pin to the tree root. Insertion from
each clock pin through its mux is at most 350 ps, and skew at most 80 ps in
the core and detector domains (the specification, Clock trees).

The 616 east port registers are clocked by an early branch of the core
domain, taken from a copy of the core mux's OR3, so that the east port meets
its budgets from the clock pins (next section). In FULL and HALF the branch
leads the rest of the core tree by up to the skew limit. In SHIFT its scan
input is delayed, so that it arrives at the core tree's mean. The branch is
delayed by the strength of its head buffer (a BUFx5 on the layout of record
r13) and needs no delay buffer in FULL and HALF. Its 395 output registers
reach the 320 ps budget with +6.5 ps to spare at least (FULL,
``u_wreng.u_cpl.ready_q``), and the core skew over every sink is 73.9 ps in
FULL (record r13).

Both clocks of a pair must run whenever the block runs, the deselected one
included. A hand-over needs edges of both legs, because the old leg's enable
must fall on the old clock before the new leg's chain can rise on the new
clock. The rate is changed as the interface note (Resets and rate changes)
gives it:

#. Stop the detector traffic at fragment ends. From here until step 6 ends,
   write no ``ENABLE`` and no ``CLEAR_ERROR``.
#. Wait until every stream that software has re-armed has read
   ``STATUS.ERROR`` 0 since its last ``CLEAR_ERROR``, or, for a stream that
   still reads 1, for 32 S (T + 16) core cycles from step 1 with
   ``pcie_rq_tready`` high (T is ``TIMEOUT``). Then let the request stream go
   idle. The ingest FIFO is then empty.
#. Write ``FLUSH`` to every stream whose ``STATUS[0]`` reads 0 and
   ``STATUS[3]`` reads 1. Wait until ``STATUS[3]`` reads 0 and the pointer
   post has arrived for each of them.
#. Check that both clocks of each pair are running. They keep running
   through the hand-over.
#. Write ``RATE.HALF`` (1 for Gen4 and 10G, 0 for Gen5 and 25G).
#. Wait until ``RATE.READY`` reads 1. ``det_tready`` is low until then.
#. Start the traffic again on the new clocks.

Step 3 is new in release 1.2. With no block open outside the streams in
error, the idle timer cannot start a flush, whose beats would otherwise leave
during the hand-over or the retraining, when the east port registers get no
clock edge. The ``FLUSH`` writes must wait for the end of step 2, because a
flush goes ahead of the fragments still in the FIFO and the next of them
would open a new block, so ``STATUS[3]`` would stay 1. A stream in error is
left out, because its timer is off while it is in error and while its re-arm
waits, and its block would close with no pointer post. Step 3 does no harm
on release 1.1 either, once the FIFO is empty.

The wait in step 2 and the rule on ``ENABLE`` and ``CLEAR_ERROR`` were added
for release 2.0 and apply to the earlier releases too. A re-arm that waits
for a paused fragment ends when step 1 ends that fragment, and an enabled
stream then sends up to four descriptor reads at once. Those reads must leave
before the request stream is judged idle, and never during the hand-over.

The interface note names no retraining step. Whatever the top does to the
links for the new rate must be done with traffic stopped and both clocks of
each pair running. No phase at a mux output is shorter than half the period of
the faster source. After ``pcie_rst_n`` both muxes run the FULL clocks, but
``det_tready`` stays low until software has written ``RATE`` once, even to
keep FULL.

Resets
------

There is one active-low reset pin per interface. A reset may be asserted
asynchronously, alone or with the others, and must be held for at least
100 ns. The block synchronizes assertion and release into each domain that
the reset reaches. The path from each reset pin is bounded by one core period
in FULL and HALF and by the scan period in SHIFT, with no hold check, so the
top needs no timing relation between a reset and any clock. In SHIFT the
synchronized resets are held inactive.

==============  =====  =======  ================================================
Pin             Edge   Minimum  Effect when applied alone (the interface note)
==============  =====  =======  ================================================
``pcie_rst_n``  east   100 ns   Resets every register and all core state, the
                                clock muxes to FULL and the ingest FIFO.
                                ``pcie_rq_tvalid`` and ``pcie_cpl_tready`` are
                                low while it is asserted, and ``det_tready``
                                stays low until ``RATE`` is written and
                                ``RATE.READY`` is set. ``IDLE_FLUSH`` returns
                                to 0, so the idle flush is off until software
                                writes it again.
``det_rst_n``   west   100 ns   Empties the ingest FIFO and closes each open
                                fragment as a length error. ``det_tready`` is
                                low while it is asserted. Blocks, rings and
                                registers are kept, the idle timer too.
``apb_rst_n``   south  100 ns   Resets the APB interface and the interrupt
                                state only. The rate, the rings, the traffic
                                and the idle timer are not affected.
==============  =====  =======  ================================================

Port budgets
------------

Each functional port group is timed against the clock of its interface, with
the same share of the period outside the block for inputs and outputs. The
table gives the budgets of the constraints of each mode. East delays in FULL
and HALF count from the edge at the block's clock pin (``pcie_gen5_clk``,
``pcie_gen4_clk``). All other delays, and every delay in SHIFT, count from the
mean clock arrival at the block's registers of that clock, and the block
holds those port registers close to that mean. The minimum input and output
delay is 0 ps everywhere.

=====  ======================  =================  =================  ============
Mode   Ports                   Clock              Outside the block  Inside
=====  ======================  =================  =================  ============
FULL   ``pcie_rq_*``,          ``pcie_gen5_clk``  650 ps (65%)       350 ps
       ``pcie_cpl_*``
FULL   ``det_t*``              ``det_25g_clk``    576 ps (45%)       704 ps
FULL   ``apb_p*``, ``irq*``    ``apb_clk``        4,000 ps (40%)     6,000 ps
HALF   ``pcie_rq_*``,          ``pcie_gen4_clk``  1,300 ps (65%)     700 ps
       ``pcie_cpl_*``
HALF   ``det_t*``              ``det_10g_clk``    1,396 ps (45%)     1,707 ps
HALF   ``apb_p*``, ``irq*``    ``apb_clk``        4,000 ps (40%)     6,000 ps
SHIFT  All of the above,       ``scan_clk``       4,000 ps (40%)     6,000 ps
       ``scan_in*``,
       ``scan_out*``
=====  ======================  =================  =================  ============

The setup uncertainty of the clock comes off the inside share. The block was
timed with a BUFx4_ASAP7_75t_L (output Y) driving each input and a load of
10 fF on each output, in all modes. On-chip variation was 5% each way, and
the SRAM delays were derated by 10% each way. ``scan_mode`` and ``scan_en``
are constants in each mode (0 in FULL and HALF, 1 in SHIFT), and the top must
hold them steady. In FULL and HALF ``scan_in`` and ``scan_out`` are bounded
by one core period, like the resets.

The east port is timed from the clock pins, as the controller sees it. An
east output is valid 320 ps after the edge at the ``pcie_gen5_clk`` pin in
FULL (640 ps after the ``pcie_gen4_clk`` edge in HALF), and an east input
may change at that edge and is needed 650 ps (1,300 ps) after it. The top
must therefore deliver the core clocks to the block's pins with the same
edge as at the controller's own clock pins, and must not shift them to
balance the block's internal insertion: the clock-tree figures of the core
clock pins in the Liberty views describe the early branch, and a top that
balanced its tree to them would make the block's pin lead the controller by
some 200 ps and fail east input setup. Any skew between the controller's
clock and the block's core clock pins comes off the controller's 65%.

The west (``det_t*``) and south (``apb_p*``, ``irq*``) ports still count from
the block's mean clock arrival. For them the top balances its tree to the
clock-tree figures of ``det_25g_clk``, ``det_10g_clk`` and ``apb_clk`` in the
Liberty views, as before.

The east route between the block and the controller must not be pipelined.
The controller takes each request beat into a skid of four beats, and the
block sends at most three beats after a fall of ``pcie_rq_tready``, so the
skid leaves one beat for the controller's own register on ready (the
specification, Write engine). A register stage on the route in either
direction adds one cycle to that loop and one more beat in flight, which the
skid cannot take. The controller's 65% of the core period must therefore
cover the route too.

Scan
----

The block has 16 scan chains, and chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The lengths below are those of the layout of record r13,
from the chains report of the tree stage, where the chains are stitched again
by clock leaf. They hold 24,010 flops, the idle-flush flops and the 104 spare flops
(the specification, Spare cells) among them. The clock muxes' enable flops
and the reset synchronizers are not scanned.

=================================  ===============================  ======
Chains                             Tree                             Length
=================================  ===============================  ======
0                                  Detector                         1,461
2                                  Detector                         1,462
5                                  Detector, then APB               1,462
1, 4, 8, 10, 13                    Core                             1,509
3, 6, 7, 9, 11, 12, 14, 15         Core                             1,510
=================================  ===============================  ======

Chain 5 is the only chain that crosses trees. It passes from
``u_ingest.g_side[11].entry_q[24]`` (detector tree) to
``u_regs.cmd_wdata_q[24]`` (APB tree) through the one lockup latch,
``scan_lockup_0``, which the detector tree clocks. The final DEF places the
latch at (45.09, 12.42) um. The kit's scan flops have a QN output only, so
each link inverts, and the pattern tool must take the inversion from the
netlist. The chains differ from release 1.2's, so the top's scan patterns
must be generated from the netlist of the release it uses.

In SHIFT the top holds ``scan_mode`` and ``scan_en`` at 1 and drives
``scan_clk``. ``scan_mode`` closes the functional legs and opens the scan leg
of all three muxes, so the core, detector and APB trees all run from
``scan_clk``. Their SHIFT arrivals are balanced to the core tree's mean. The
functional clocks may be parked high or low, and the scan shift simulation
shifts all chains in both cases. Only shifting is timed, because the SHIFT
constraints hold ``scan_en`` at 1 and no mode times capture.

Power
-----

The grid has M1 and M2 rails along the rows, M7 straps, and a mesh of M8 and
M9 straps, with the sizes of the flow's grid settings. The M9 straps are the
block's supply pins, 31 for each net, and run over the full height of the
core. Each net's straps repeat at the pitch below, and the two nets are
interleaved half a pitch apart.

=====  ===========  ==========  ==========  ================================
Layer  Direction    Width (um)  Pitch (um)  Notes
=====  ===========  ==========  ==========  ================================
M1     horizontal   0.018       each row    Rails
M2     horizontal   0.018       each row    Rails
M7     vertical     0.288       5.4         1.35 um pitch over the FIFO
                                            register files
M8     horizontal   0.8         5.4
M9     vertical     0.8         5.4         Supply pins
=====  ===========  ==========  ==========  ================================

The IR drop was computed with a flip-chip bump feed. Each rail's bumps are
50 um apart both ways, with a pad of 16 um, and each bump feeds the M9 straps
of its net at each crossing with an M8 strap of the same net under its pad.
The VDD columns are anchored on the FIFO register files, which draw 3 mW each
on a column 8 um wide. This leaves the stream-buffer column (x = 126.0 to
159.2) between two VDD columns, with a VSS column over its east half. The
VSS rows stand 25 um above the VDD rows. The positions are those of the bump
lists of the grid stage, and the feed points are the same as in the sign-off
configuration. The top must place its bumps there, or the drop below no
longer holds.

=====  =====  ===================================  ========================  ===========
Net    Bumps  Columns, x (um)                      Rows, y (um)              Feed points
=====  =====  ===================================  ========================  ===========
VDD    20     13.26, 63.26, 113.26, 163.26         18.8, 68.8, 118.8,        165
                                                   168.8, 218.8
VSS    16     5.11, 55.11, 105.11, 155.11          43.8, 93.8, 143.8, 193.8  132
=====  =====  ===================================  ========================  ===========

The static drop is limited to 2% of the 0.7 V supply on each rail, for the
block and the top together, since the drops add. Record r13 measured it
with the workload's 107.8 mW:

=====  ========================  ========================
Rail   Block (record r13)        Left to the top
=====  ========================  ========================
VDD    1.24% (8.7 mV)            0.76% (5.3 mV)
VSS    1.74% (12.2 mV)           0.26% (1.8 mV)
=====  ========================  ========================

The worst drops sit at the ingest register files on the west side.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff``, with checks of the supply netlist, the SDC, the LEF and the
Liberty views. The Liberty views are also checked by the east port arcs: in
the slow views no east output's clock-to-output from its core clock pin
exceeds 320 ps (FULL) or 640 ps (HALF), and in FULL and HALF no east input
has a positive hold requirement from the pin. The slow corner is SS (0.63 V,
100 C, as in the run table) and the fast corner is FF.

====================================  ================================================  ==================
File                                  Contents                                          Mode and corner
====================================  ================================================  ==================
``dundalk_dma.gds``                   Filled layout of the final stage                  All
``dundalk_dma.v``                     Routed netlist without supply pins, fill, decap   All
                                      and tap cells, for timing
``dundalk_dma_pg.v``                  Routed netlist with VDD and VSS on all cells,     All
                                      physical cells included, for the top's LVS
``dundalk_dma_slow.spef``             Extracted parasitics                              Slow
``dundalk_dma_fast.spef``             Extracted parasitics                              Fast
``dundalk_dma_full.sdc``,             The block's constraints after the tree, with      One mode each,
``dundalk_dma_half.sdc``,             propagated clocks. The east budgets count from    both corners
``dundalk_dma_shift.sdc``             the core clock pin; every other budget names the
                                      register clock pin nearest the mean arrival of
                                      its clock at both corners
``dundalk_dma.lef``                   Abstract of 170.316 x 237.6 um. M1 to M7 are      All
                                      obstructed over the whole die, the signal pins
                                      are as in the tables above, and VDD and VSS
                                      have their M8 and M9 straps as pins
``dundalk_dma_<mode>_<corner>.lib``   Timing model, for full, half and shift at slow    One mode and one
                                      and fast (six files)                              corner each
====================================  ================================================  ==================

The kit's extraction rules hold one RC model, so the two SPEF files carry the
same parasitics and differ only in the corner they are read with. Sign-off
times SS and FF on the same single extraction.

The SRAM macros have a typical Liberty view only, which sign-off derates by
10%. Figures that rest on them (the macro arcs in the views, and the
stream-buffer read path to the east port) are estimates.

The clock pins of each Liberty view carry the clock arrival at the registers
that launch or capture the ports of that clock, not the spread over all
registers of the tree. Like the arcs, these figures carry no derates. The
views were written from the constraints without the driving cell, so the
top's driver is counted once. Each view is written by a timer run that loads
its own corner alone, so that a fast view carries no slow delay that would
hide a hold miss at the top: ``pcie_cpl_tready``'s clock-to-output reads
292.2 ps in the FULL slow view and 188.7 ps in the FULL fast view (record
r13). The SHIFT SDC must be read with a copy of
the kit's sequential Liberty whose falling clock-gate arc has no condition on
``SE``, as sign-off does, because ``scan_en`` holds the ``SE`` pin of all clock
gates at 1 and the gated registers are otherwise left untimed.

Release 2.0
-----------

Release 2.0 is a new base layout of the same block. Release 1.2's idle flush
is now part of the RTL, the error handling is fixed at its cause, spare cells
are placed for metal-only ECOs, and the flow builds and closes the layout
again from scratch. For the top this means:

- Error handling. After ``CLEAR_ERROR``, ``STATUS.ERROR`` stays 1 until the
  block lost in the error has been discarded, at the end of the stream's
  open fragment if one is open. Meanwhile the stream's fragments are dropped and
  counted in ``DROP_COUNT``. A block's sequence number is one more than that
  of the stream's last posted block, so lost and drained blocks take none
  (the interface note, Error state).
- Software writes ``ENABLE`` right after ``CLEAR_ERROR`` and no longer waits
  for the fragment's end or applies ``det_rst_n`` first. It must allow for
  ``STATUS.ERROR`` reading 1 after any ``CLEAR_ERROR`` while a fragment of
  the stream is open, also on a stream that was not in error, and it follows
  the rate-change steps above.
- Spares. The layout holds islands of spare gates and scan flops (the
  specification, Spare cells). A metal-only ECO maps its fix onto them and
  changes only wires and vias. The spare flops are already in the scan chains
  and on the clock trees, so such an ECO keeps the chains, the trees, the
  pins and every base layer. It still needs new hand-off views and its own
  sign-off against the frozen layout.
- The ports, pins, pin order and outline equal release 1.2's, so the pin
  tables above hold and the LEF's pins equal release 1.2's. ``make handoff``
  compares the LEF's pin blocks with release 1.2's.
- Every hand-off view is rebuilt from the new layout, and the sections above
  carry release 2.0's figures (record r11). Views of different releases must
  not be mixed in one top.
- Hold inside the block has at least +4.0 ps at SHIFT FF
  (``u_wreng.s2_keep_q[7]`` to ``u_wreng.u_rq.keep_q[7]``) and +6.2 ps at
  FULL FF, by the block's sign-off. Flat timing of a top,
  with both netlists and their SPEF files, can read hold inside a block a
  few ps worse than the block alone, so the top should time SHIFT and the
  fast corner flat with this block's netlist and SPEF, and not on the
  Liberty views alone.

Changes after release 2.0
-------------------------

The RTL after release 2.0 mends five defects, and the layout is built again
with the same flow, ports, pins and outline (records r12 and r13). For the
top:

- Ring setup. A write to ``RING_LOG2``, ``DESC_BASE`` or ``WPTR_ADDR`` after
  ``ENABLE`` 0 is refused with ``apb_pslverr`` until the stream has drained.
  Software that moves a stream to a new ring writes ``FLUSH`` and waits for
  ``STATUS[3]`` to read 0 and for the pointer post first. A stream in error
  takes a new ring once disabled, before ``CLEAR_ERROR``, whether or not a
  block of it is open. A ring-setup write now holds ``apb_pready`` low for
  the crossing, as core registers do (the interface note, Accesses that
  meet).
- A stream that has lost all four read tags to reads that are never answered
  and are past the time-out has its fragments dropped and counted in
  ``DROP_COUNT``, and a stream with four such tags that still holds data
  enters error with cause 2. The other streams go on. A stream that is
  disabled and enabled again, or re-armed, while its reads are on their way
  takes its fragments and writes them once a completion frees a tag (the
  interface note, Error state).
- One-beat fragments of one stream are taken at one per detector cycle at
  every ``NUM_STREAMS`` from 6 to 12.
- Step 2 of the rate change also ends after 32 S (T + 16) core cycles with
  ``pcie_rq_tready`` high, for a stream that still reads ``STATUS.ERROR`` 1.
- The clock skew is measured over every sink, the SRAM clock pins included.
- Every hand-off view is rebuilt from the new layout, and views of different
  layouts must not be mixed in one top. Hold inside the block has at least
  +5.8 ps at SHIFT FF and +6.3 ps at FULL FF by the block's sign-off
  (record r13), and the top should still time SHIFT and the fast corner
  flat.

Release 1.2
-----------

Release 1.2 (commit ``9f54626``) added the idle flush as a functional ECO on
release 1.1's routed database, with release 1.1's ports, pins and outline
and no base cell moved. Its views were rebuilt from the ECO's layout, and
their figures are in record r10. On release 1.2 the top's software waits for
the end of a stream's open fragment, or applies ``det_rst_n``, before
``CLEAR_ERROR`` (the interface note, Error state).

Open items
----------

- Release 1.0 is commit ``8d73367`` (record r08), release 1.1 is
  ``110ad5d`` (record r09) and release 1.2 is ``9f54626`` (record r10).
  Release 2.0 is ``09f53c8`` (record r11), with its RTL frozen at
  ``0e5cd08``.
- The two SPEF views carry the same extraction, and the SDC views name a
  reference register for the west, south and SHIFT budgets instead of a
  value.
