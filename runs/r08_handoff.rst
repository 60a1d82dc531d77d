r08: hand-off views of the signed-off layout
============================================

``make handoff THREADS=4`` on the clean checkout of commit ``3972765`` right
after the sign-off run of record r07, from the same ``build/`` (21 minutes).
Every view was built and every check passed, and each check's run on a
damaged input failed as it must. Nothing generated is committed.

========================================  ================================================  ====================================
View                                      Check                                             Result
========================================  ================================================  ====================================
``dundalk_dma.gds``                       copy of the final GDS that sign-off judged        r07 DRC and LVS
``dundalk_dma.v``, ``dundalk_dma_pg.v``   every cell of the DEF has VDD and VSS             203,666 cells pass; a cell with VSS
                                                                                            tied to VDD fails
``dundalk_dma_slow.spef``, ``_fast``      written by the extraction that sign-off uses      used by the two checks below
``dundalk_dma_<mode>.sdc``                worst setup and hold of each mode and corner      6 of 6 within 2 ps; budgets 20 ps off
                                          within 2 ps of sign-off; no ``source``            and a ``source`` line fail
``dundalk_dma.lef``                       pins equal the DEF's (name, layer, side,          1,211 signal pins, M8 and M9 supply
                                          place); M1 to M7 obstructed                       pins; a moved pin and a pin on the
                                                                                            wrong layer fail
``dundalk_dma_<mode>_<corner>.lib``       each port group's worst input setup, hold and     30 groups and 32 clock pins within
                                          clock-to-output, and each clock pin's insertion   5 ps; a view from an unannotated
                                          to the port registers, against flat timing of     SPEF and a view without the clock
                                          the routed netlist with its SPEF                  pins' insertion fail
========================================  ================================================  ====================================

SDC views against sign-off (ps)::

  | Mode  | Corner | Sign-off setup | Sign-off hold | Hand-off setup | Hand-off hold |
  | FULL  | slow   |  57.827        | 19.810        |  57.827        | 19.995        |
  | FULL  | fast   | 203.973        |  2.128        | 203.353        |  1.731        |
  | HALF  | slow   | 355.370        | 19.847        | 355.370        | 19.995        |
  | HALF  | fast   | 422.038        |  2.350        | 422.038        |  1.953        |
  | SHIFT | slow   | 388.606        | 12.163        | 388.606        | 12.237        |
  | SHIFT | fast   | 425.378        |  3.665        | 425.378        |  3.665        |
  SDC check pass: 6 mode and corner runs within 2 ps of sign-off

Liberty views against flat timing, worst figure of each port group (ps,
flat / view; inputs as slack at the budget, outputs as the latest and
earliest arrival after the clock pin's edge)::

  view        group            setup             hold            out max           out min
  full_slow   east_request     121.13  121.13    61.73  61.73    450.68  450.97    346.94  346.72
  full_slow   east_completion  101.65  101.64    44.60  44.59    476.56  476.87    410.77  410.66
  full_slow   west_detector    499.34  499.34     8.53   8.52    410.90  410.93    337.97  337.76
  full_slow   south_apb       4783.56 4783.40    18.78  18.77    386.82  387.03    295.91  295.66
  full_fast   east_request     215.80  215.79    23.84  23.84    269.16  269.48    214.00  213.81
  full_fast   east_completion  207.15  207.15    14.17  14.16    282.64  283.02    243.99  243.94
  full_fast   west_detector    579.73  579.73    -3.99  -3.98    242.68  242.89    205.02  204.93
  full_fast   south_apb       5201.91 5201.84     2.65   2.65    216.50  216.72    174.19  174.10
  half_fast   west_detector   1528.27 1528.27    -3.74  -3.75    242.07  242.28    204.66  204.57
  shift_slow  scan            5506.88 5506.88    14.63  14.63    843.73  844.93    363.07  362.79
  shift_fast  scan            5595.99 5595.98     5.24   5.24    478.63  479.11    225.70  225.49
  LIBERTY CHECK PASS: 30 groups and 32 clock pins of 6 views, 104 port
  figures and 64 insertions within 5 ps

The full table of all six views stands in
``build/handoff/timing/check/liberty_check.rpt``. Clock pin insertion to
the port registers (no derates), for example ``pcie_gen5_clk`` 253.6 to
270.8 ps slow and 166.2 to 177.2 ps fast in FULL, ``scan_clk`` 234.6 to
303.4 ps slow in SHIFT.

The switch simulation on the hand-off netlist
(``make switch-sim GATE_NETLIST=build/handoff/dundalk_dma.v``) passed::

  SWITCH core mux shortest high 500 ps, shortest low 500 ps, limit 500 ps, 11781 phases, 0 short, 0 unknown
  SWITCH detector mux shortest high 640 ps, shortest low 640 ps, limit 640 ps, 8900 phases, 0 short, 0 unknown
  SWITCH rings byte-exact: 6 streams, 37 blocks, 70304 bytes

Findings and limits:

- The liberty check times the ports ideally, without the block's driving
  cell. There the detector inputs' hold is -4.0 ps at the fast corner in FULL
  and HALF; with the specification's driver, as sign-off times them, they
  pass. The top must give the detector inputs at least that driver's delay.
- The kit's extraction rules hold one RC model, so the slow and fast SPEF
  carry the same parasitics; there is no maximum or minimum RC to write.
- The SDC views keep the port budgets' reference to a named register, not a
  value, since the tree's latency differs by about 95 ps between the corners
  and one value could not match sign-off at both.
- The SHIFT SDC is read with a copy of the kit's sequential Liberty whose
  clock-gate arc has no condition on ``SE``, as sign-off reads it.
- Figures through the SRAMs rest on their typical-only views and are
  estimates; no worst port figure above passes through one.

Release
-------

``signoff run signoff/dundalk_dma.toml --release`` compares its figures with
``runs/signoff.csv``, so it must run after the recording run of r07, on the
commit that holds the record (``8d73367``). That run was started on a clean
checkout with an empty ``build/``. It gave the same figures as r07 to the last digit
(FULL SS setup +57.827 ps, hold +2.128 ps, IR 1.584%, 106.75 mW)::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dundalk_dma: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

The report marks the run as a release. This is release 1.0, on commit
``8d73367``. The own checks of ``make signoff`` passed there as in r07, and
``make handoff`` on that checkout passed every check again (SDC 6 of 6
within 2 ps, LEF, supply netlist, Liberty 30 groups and 32 clock pins within
5 ps, and every damaged-input run failed).
