# Dundalk-DMA

Dundalk-DMA (`dundalk_dma`) is the multi-stream DMA writer of a
detector-readout PCIe controller. It takes byte-packed event fragments from
the detector aggregator on a 256-bit AXI4-Stream, packs them per stream into
blocks with a type/size table and a trailer, and writes the blocks into host
ring buffers as posted writes of up to 256 bytes, each followed by a
write-pointer post. It is one flat ASAP7 block with ten SRAM macros, a 1.0 GHz
core clock and two rate modes (FULL: PCIe Gen5 and 25G links, HALF: Gen4 and
10G links), plus SHIFT for scan.

![Routed layout of release 1.2](runs/pictures/r10_final_layout.png)

**Status: release 1.2 released (SIGNOFF PASS in its release run on
`9f54626`, every own check passing). Release 1.1 is `110ad5d` and release
1.0 is `8d73367`.** Release 1.2 adds the idle flush as a functional ECO on
release 1.1's routed database: a programmable idle time (`IDLE_FLUSH`,
0x028) closes the open block of a stream that has gone quiet. The RTL and
testbench changes are patches in `eco/`, applied to copies in the build
folder, so release 1.1's files still rebuild its layout byte for byte. On a
clean checkout of `c3a715a` with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` rebuilt release 1.1's layout (same
`final.def` as release 1.1), applied the ECO and gave SIGNOFF PASS (29
checks) with every own check passing on the ECO's layout (record r10). Its
`runs/signoff.csv` rows are committed in `d67a593`. On a clean checkout of
`9f54626`, which holds those rows, `make signoff SIGNOFF_FLAGS=--release
THREADS=8` rebuilt the same two layouts (same `final.def` sums) and gave
SIGNOFF PASS (30 checks, the record check 21 of 21 against the csv rows)
with every own check passing, in 123 minutes (record r10, "The release
run").

The integration notes for the controller top (pins, clocks, resets, budgets,
scan, power, the hand-off views and what release 1.2 changes for the top)
are the Dundalk-DMA integration notes in `doc/`.

## Targets and results

Every figure comes from record r10, release 1.2: the sign-off figures from
its recording run on `c3a715a`, the other rows from the own checks on the
ECO's layout in that run, unless the row says otherwise. The release run on
`9f54626` rebuilt the same `final.def` and gave the same sign-off figures
(its record check compares them with the recording run's csv rows) and the
same own-check figures. Commits between `c3a715a` and `9f54626` change only
documents, records, pictures, the picture rule and the tool table; `bed259f`
removes two unused lines from the ECO edit, after which it rebuilt the same
`final.def` and routed netlist, and `7032287` removes an unused make target
that built nothing of the layout. Release 1.1's figures are in record r09.

| Target | Limit | Measured (r10, recording run on `c3a715a`) |
|---|---|---|
| Setup, hold, gating and pulse width, FULL, HALF, SHIFT at SS, TT and FF, extracted | >= 0 | pass, 66 of 66 items; FULL setup +8.1 ps (SS, an east input), worst hold +2.8 ps (SHIFT FF) |
| East outputs, setup from the clock pin (FULL, SS) | >= 0 | +13.2 ps (`pcie_cpl_tready`); HALF +332.8 ps |
| East inputs, hold from the clock pin (hand-off views, fast corner) | >= 0 | worst requirement -10.3 ps in FULL, -10.9 ps in HALF (`make eco-handoff` in the release run's checkout, after that run) |
| Slew and capacitance at every pin | Liberty limits (0.32 ns slew) | pass, 19 of 19 items |
| Skew, core and detector domains, slow corner, every mode (the specification, Clock trees) | <= 80 ps | 72.9 ps core in FULL, 72.8 ps in HALF, 32.1 ps in SHIFT; 13.7 ps detector |
| Insertion from each clock pin through its mux, slow corner, every mode | <= 350 ps | 297.3 ps worst (core, SHIFT) |
| East output registers' insertion against 320 ps less each register's own output path (FULL) | within each limit | all 395 within; least margin +19.1 ps FULL, +338.9 ps HALF |
| Clock slew at every pin of the clock network | 75 ps SS, 60 ps TT and FF | 61.1 ps SS, 53.5 ps TT, 51.6 ps FF |
| Switch simulation on the routed netlist | no phase under half the faster period, byte-exact rings | shortest phase 500 ps core, 640 ps detector; 6 rings byte-exact |
| Scan shift on the routed netlist, clocks parked low and high | every chain flushes | 16 chains of 1,452 to 1,499 flops, clocks parked 0 and 1 |
| Four-state reset simulation, patched RTL and routed netlist | no control output unknown after reset | pass on both |
| Release 1.1 testbench, every run, on the patched RTL and the ECO's routed netlist | every run passes | 24 of 24 (`make eco-bench-1.1`) |
| SLVT share | <= 25% | 6.0% of 83,920 cells |
| Utilization after placement (floorplan check) | <= 66% | 58.0% |
| Static IR drop per rail | <= 2% | 1.58% worst rail |
| Power on the workload run (TT) | reported | 107.4 mW |
| DRC, LVS, routing | 0 | 0 violations, 0 router violations, 0 LVS faults |
| Equivalence, ECO netlist against the patched RTL's synthesis and against the patched RTL | equal | pass (sign-off's equiv and rtl) |
| Frozen comparison with release 1.1's layout (pins, pin order, outline, placement, clock tree) | only listed changes | pass; 649 cells added (at most 1,000), 140 removed, 0 moved, 0 resized, 1,421 nets rerouted |
| LEF pins against release 1.1's | equal | equal, 1,213 pin blocks (`make eco-handoff`, release run's checkout) |
| Request beats per 1000 core cycles | >= 1000 | 1000 |
| Die area (goal of the frozen outline) | <= 40,469 um2 | 40,467 um2 (170.32 x 237.60 um) |
| Cells, buffers and ties aside (planned about 52,000) | ceiling 104,000 | 72,479 synthesized |
| Bench run time, twelve runs | < 40 s | 7.9 s (sign-off's bench check, 20 of 20, its `rtl_simulation_s` in the release run on `9f54626`) |
| Mutants caught, all modules and control logic | >= 85%, >= 70% | 29 of 30, 20 of 20 (every idle-flush mutant drawn caught) |
| Line and branch coverage | >= 90% | 98.95%, 98.18% |

The mux combining gates have clock-gating checks in FULL and HALF at SS, TT
and FF (the AND2 of each functional leg of the core and detector muxes and of
the APB mux). SHIFT has none, because `scan_mode` holds every enable
constant there; the scan shift simulation covers the scan leg instead (the
specification, Modes).

## Closed and open

Closed:

- Specification, interface note, review table and integration notes
  (`doc/`), with the cases of all reviews, the idle flush's among them
  (cases 29 to 36).
- Two Murphi models of the write engine's ring and descriptor protocol
  (`make model`, outside CI).
- RTL of every unit at full size with `NUM_STREAMS` = 6, frozen at `8be9b0d`
  apart from the simulation-only assertion guards, and the testbench with
  twelve runs, coverage and mutants.
- Constraints for FULL, HALF and SHIFT, the east port from the clock pins,
  synthesis, 16 scan chains stitched again by clock leaf after the tree, the
  east port registers on an early branch, hold repair from global routing
  on, the routing stage's scripted fixes, and a routed, filled layout and
  GDS.
- Release 1.2 as an ECO: the RTL patch (`IDLE_FLUSH`, the idle timer), the
  testbench patch (idle-flush cases in the block-closing run, the
  flush-before-`RATE` procedure in the switch run, the register run), the
  cone extraction, the database edit with scan flops spliced by clock leaf,
  the hold repair, the ECO's own sign-off configuration with its frozen
  comparison and goals, the release 1.1 bench on the changed design, and
  the hand-off views rebuilt from the ECO's layout (record r10).
- The recording run of record r10 on `c3a715a` (SIGNOFF PASS, every own
  check) and its `runs/signoff.csv` rows, and the release run on `9f54626`
  (SIGNOFF PASS, every own check); CI on clean clones of `c3a715a` and
  `9f54626`.
- Own checks, each seen to fail on a bad input: floorplan, scan shift (clocks
  parked low and high), four-state reset, rate switch on the routed netlist,
  SLVT share, clock skew, insertion, east register insertion and clock slew,
  equivalence of the tree stage's netlist with the RTL, the release 1.1 bench
  on the changed design (fails with `IDLE_FLUSH` moved to 0x024), and the
  LEF pin comparison (fails on a moved pin).
- Release 1.1 (`110ad5d`, record r09) and release 1.0 (`8d73367`, record
  r08); `make signoff-base` still signs off release 1.1's configuration.

Open:

- A close armed by the idle timer (or by `FLUSH`, as in release 1.1) before
  an error entry outlives the error when software clears it before the
  stream's paused fragment ends: the lost block can then be published over
  stale ring bytes, or take a block sequence number (review case 34, second
  route). The fix lies in release 1.1's error handling, beyond what an ECO
  of at most 1,000 cells carries; the interface note (Error state) gives the
  software workaround.
- The idle count runs while the block builder is stalled, so an east stall
  longer than the window flushes every open block (review case 36, as
  specified and stated in the interface note).
- The block-closing run's timing checks are tied to the present pipeline
  depths (3 detector and 5 to 6 core cycles in, 21 core cycles out), so a
  change of those paths fails them on a correct design. Outside that run the
  model checks timer closes only loosely. Placing a beat in a chosen core
  cycle is done in FULL only.
- One mutant survives, the re-arm position constant in the block builder,
  which no input sequence can show at a port (Testbench, Mutants). The
  sign-off command accepts no open row for a check that passes, so it stands
  in the test plan only.
- Margins are thin: FULL setup +8.1 ps at SS (an east input with its hold
  delay), worst hold +2.8 ps, core skew 72.9 ps against 80 ps.
- The routing stage's last FULL hold round on extracted wires runs under a
  second `set_mode`, which the layout tool leaves without a scene, so it
  repairs nothing; release 1.1's flow is kept as it is, and sign-off passed
  it. The ECO's repair times one mode a run.
- The cone extraction matches gates by function and inputs only, so
  restructured logic is copied whole: 568 gates for 85 registers, most of
  them the read-data cones of `apb_prdata[7:0]`.
- Hold buffers: 4,412 in release 1.1, 11 more in release 1.2; no recovery of
  buffers that extracted wires no longer need is made.
- The stream-buffer banks' pin strip reads 124% in global routing (3.0% of
  the die over 100%); detailed routing closes it with no violation.
- The two SPEF views carry the same extraction, because the kit's rules hold
  one RC model, and the SDC views name a reference register for the west,
  south and SHIFT budgets rather than a value.
- The cell count is 40% above the plan's 52,000 estimate (record r01).
- In SHIFT the east branch's delayed scan input arrives 15 ps after the core
  tree's mean, because its delay buffers step about 20 ps; the core skew in
  SHIFT is 32.1 ps.
- The patterns of the registers clocked apart in the sign-off configuration
  end in `$*` and so rely on the synthesized register names' suffix; a
  change of synthesis naming would make the clocks check fail, not pass.

## RTL freeze

The RTL is frozen at commit `8be9b0d`, with `NUM_STREAMS` = 6 and 72,353
synthesized cells. Commit `4a739a3` changed only the simulation-only
assertion regions (the synthesized netlist is byte-identical). The outline is
a core of 168.16 x 235.44 um (39,592 um2) in a die of 170.32 x 237.60 um,
sized at 54% starting utilization from 13,501 um2 of cells, with flops
counted as scan flops, and 7,873 um2 of macros. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutants and coverage checks on release 1.1's
configuration and the lock, design and bench checks on the ECO's (on the
patched copies), then synthesis, floorplan, placement, scan stitching and
the clock tree, the floorplan check (and its run on a damaged copy, which
must fail), the scan shift simulation and the equivalence check on the tree
stage's netlist, and the sign-off command's early checks on the placed
database. On a clean clone of `c3a715a` with an empty `HOME` it took 23
minutes with 4 threads, beside the recording run, on `d67a593` in 15
minutes with 8 threads, and on `9f54626` in 21 minutes with 4 threads,
beside the release run (record r10). A whole sign-off run (release 1.1's
layout, the ECO and every check) took 123 minutes on 8 threads and left
6.9 GB in `build/` (the release run, record r10).

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make floorplan pdn place scan cts route route-fixes final` | Release 1.1's layout stages, a database each in `build/layout` |
| `make eco` | Release 1.2: patched copies, their synthesis, the cones, the database edit, hold repair and GDS in `build/eco` |
| `make timing`, `make clock-report` | Slack per mode, insertion and skew per domain |
| `make own-checks`, `make eco-checks` | Scan shift, four-state reset, switch, SLVT, clock and floorplan checks and their failing-input runs, on release 1.1's or the ECO's layout (the latter with the release 1.1 bench on the changed design) |
| `make signoff` | Release 1.2's whole sign-off run, then `eco-checks` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make signoff-base` | Release 1.1's whole sign-off run, then `own-checks` |
| `make handoff`, `make eco-handoff` | GDS, netlists, SPEF, SDC, LEF and Liberty views in `build/handoff` or `build/eco/handoff`, each checked; the ECO's LEF pins against release 1.1's |
| `make eco-removed` | The dead cells that the ECO removes, for the frozen comparison's exceptions |
| `make model` | The protocol models (needs the Debian package rumur) |

`build/` may be a link to a folder outside the checkout. The flow redoes a
stage when the content of its inputs changes. The routing stage's fixes run
the scripts in `flow/eco` in the order of their names; release 1.2's ECO is
in `eco/`.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in the Tools
document in `tools/`, OpenROAD and OpenSTA for pictures and the hand-off SPEF
and SDC, KLayout for the GDS merge, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names a tool stands in
`tools/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/lib` wraps kit cells and macros; `rtl/models` holds the macro models |
| `tb/` | Testbench and reference model of release 1.1 (locked) |
| `eco/` | Release 1.2: RTL and testbench patches, cone extraction, database edit, repair and make rules |
| `doc/` | Specification, interface note, review table, integration notes |
| `formal/` | Murphi models |
| `constraints/` | One SDC per mode |
| `flow/` | Flow library, the block's settings, ECO edits and hand-off rules |
| `scripts/` | Floorplan check, clock report, hold buffer report, SLVT share |
| `tests/cases/` | Own netlist tests and damaged inputs |
| `tools/` | Tool commands, synthesis script, equivalence job |
| `signoff/` | Sign-off configurations of release 1.1 and of the ECO, the specification's limits, open items |
| `runs/` | Run table, records and `signoff.csv` |
