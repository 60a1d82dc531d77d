# Dundalk-DMA

Dundalk-DMA (`dundalk_dma`) is the multi-stream DMA writer of a
detector-readout PCIe controller. It takes byte-packed event fragments from
the detector aggregator on a 256-bit AXI4-Stream, packs them per stream into
blocks with a type/size table and a trailer, and writes the blocks into host
ring buffers as posted writes of up to 256 bytes, each block followed by a
write-pointer post. It is one flat ASAP7 block with ten SRAM macros, a 1.0
GHz core clock and two rate modes (FULL: PCIe Gen5 and 25G links, HALF: Gen4
and 10G links), plus SHIFT for scan.

![Routed layout of release 2.0, spare cells marked](runs/pictures/r11_spares.png)

**Status: release 2.0 is not signed off yet; release 1.2 (`9f54626`) is the
last signed-off release.** Release 2.0's RTL is frozen at `0e5cd08` (release
1.2's idle flush in the source and review case 34 fixed at its cause), its
testbench, review, spare cells and flow have landed, and its recording run on
a clean checkout of `434e251` gave SIGNOFF FAIL with 27 checks passed and one
failed: the die-area goal (40,819 um2 against at most 40,469 um2), because the
floorplan sized the outline again from the new netlist's area and every pin
moved with it. Every other check passed, slack 66 of 66 among them (record
r11). `12cd6db` and `4a9114d` freeze the outline at release 1.0's size and
the scan pins at release 1.2's places; the layout that they give is checked below
(a development build of `4a9114d` passed sign-off's slack (66 of 66),
electrical, placement and size checks, with FULL setup +5.7 ps, worst hold
+0.2 ps (SHIFT FF, `u_regs.cmd_wdata_q[3]` to `u_regs.u_core.timeout[3]`),
east output setup from the pin +13.0 ps and core skew 72.3 ps, and its LEF's
1,213 pin blocks equal release 1.2's). The recording and release runs of that layout, and
its hand-off, are open.

The integration notes for the controller top (pins, clocks, resets, budgets,
scan, power, the hand-off views and what release 2.0 changes for the top)
are the Dundalk-DMA integration notes in `doc/`.

## Releases

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 2.0 | not yet released; RTL frozen at `0e5cd08` | New base: release 1.2's function in the RTL, case 34 fixed, spare cells, layout built again (record r11) | `make signoff` at this commit |
| 1.2 | `9f54626` | Idle flush as a functional ECO on release 1.1's layout (record r10) | `git checkout 9f54626`, then `make signoff` (builds release 1.1's layout, applies the ECO) |
| 1.1 | `110ad5d` | East port budgets from the clock pins (record r09) | `git checkout 110ad5d`, then `make signoff` |
| 1.0 | `8d73367` | First release (records r07 and r08) | `git checkout 8d73367`, then `make signoff` |

Each release is rebuilt from a clean checkout of its commit with an empty
`build/` (`SIGNOFF_FLAGS=--release` for its release bars).

## Targets and results

The figures come from record r11: the sign-off figures from the recording
run on `434e251` (SIGNOFF FAIL on the die-area goal alone), the other rows
from the project's own checks in that run, unless the row says otherwise.
Its layout has the outline sized again from the netlist, which `12cd6db`
replaces by release 1.2's outline, so the next layout's figures will differ.
Release 1.2's figures are in record r10.

| Target | Limit | Measured (r11, recording run on `434e251`) |
|---|---|---|
| Setup, hold, gating and pulse width, FULL, HALF, SHIFT at SS, TT and FF, extracted | >= 0 | pass, 66 of 66 items; FULL setup +0.8 ps (SS, an east input), worst hold +4.3 ps (SHIFT FF) |
| East outputs, setup from the clock pin (FULL, SS) | >= 0 | +13.9 ps (`pcie_cpl_tready`); HALF +329.5 ps |
| Slew and capacitance at every pin | Liberty limits (0.32 ns slew) | pass, 19 of 19 items |
| Skew, core and detector domains, slow corner, every mode (the specification, Clock trees) | <= 80 ps | 65.6 ps core in FULL, 65.5 ps in HALF, 42.6 ps in SHIFT; 14.0 ps detector |
| Insertion from each clock pin through its mux, slow corner, every mode | <= 350 ps | 301.1 ps worst (core, SHIFT) |
| East output registers' insertion against 320 ps less each register's own output path (FULL) | within each limit | all 395 within; least margin +15.3 ps FULL, +331.8 ps HALF |
| Clock slew at every pin of the clock network | 75 ps SS, 60 ps TT and FF | 56.0 ps SS, 47.1 ps TT, 45.7 ps FF |
| Switch simulation on the routed netlist | no phase under half the faster period, byte-exact rings | pass |
| Scan shift on the routed netlist, clocks parked low and high | every chain flushes | 16 chains of 1,461 to 1,506 flops, clocks parked 0 and 1 |
| Four-state reset simulation, RTL and routed netlist | no control output unknown after reset | pass on both |
| SLVT share | <= 25% | 6.4% of 81,595 cells |
| Utilization after placement (floorplan check) | <= 66% | 57.2% with spares, 57.0% without |
| Spare cells, counted on the final layout | as planned | 52 of 52 islands, 768 cells, 104 spare scan flops (84 core, 16 detector, 4 APB) |
| Static IR drop per rail | <= 2% | 1.57% worst rail |
| Power on the workload run (TT) | reported | 108.7 mW |
| DRC, LVS, routing | 0 | 0 violations, 0 router violations, LVS pass |
| Equivalence, final netlist against synthesis and against the RTL | equal | pass (sign-off's equiv and rtl); the spare flops raised no objection |
| LEF pins against release 1.2's | equal | **differ** on `434e251` (outline sized again); after `4a9114d`: equal, 1,213 pin blocks (`make handoff-lef-pins` on the development build) |
| Request beats per 1000 core cycles | >= 1000 | 1000 |
| Die area (goal of the frozen outline) | <= 40,469 um2 | **40,819 um2 on `434e251`, fail**; 40,467 um2 after `12cd6db` |
| Cells, buffers and ties aside (planned about 52,000) | ceiling 104,000 | 70,410 synthesized (sign-off's count), 81,595 placed with the 768 spares |
| Bench run time, twelve runs | < 40 s | 10.2 s (sign-off's bench check, 20 of 20, `rtl_simulation_s`, beside other runs) |
| Mutants caught, all modules and control logic | >= 85%, >= 70% | 29 of 30, 20 of 20 |
| Line and branch coverage | >= 90% | 98.96%, 98.33% |

The mux combining gates have clock-gating checks in FULL and HALF at SS, TT
and FF (the AND2 of each functional leg of the core and detector muxes and of
the APB mux). SHIFT has none, because `scan_mode` holds every enable
constant there; the scan shift simulation covers the scan leg instead (the
specification, Modes).

## Closed and open

Closed:

- Specification, interface note, review table and integration notes
  (`doc/`), with the cases of every review, those of release 2.0 among them
  (the review table, rows 37 to 45).
- Two Murphi models of the write engine's ring and descriptor protocol
  (`make model`, outside CI).
- RTL of every unit at full size with `NUM_STREAMS` = 6: release 1.2's idle
  flush in the source, and review case 34 fixed at its cause (a re-arm ends
  only once the block builder's discard has reached the stream buffer, the
  stream's fragments are dropped and counted meanwhile, and the sequence
  number follows the last posted block). The testbench with twelve runs,
  the lost-block cases among them, each of which fails on release 1.2's
  RTL, coverage and mutants.
- Constraints for FULL, HALF and SHIFT, the east port from the clock pins,
  synthesis, 16 scan chains stitched again by clock leaf after the tree, the
  east port registers on an early branch delayed by head sizes, spare-cell
  islands for metal-only ECOs, hold repair from global routing on with one
  process per mode on extracted wires, the routing stage's scripted fixes,
  and a routed, filled layout and GDS.
- The recording run of record r11 on `434e251` (27 checks passed, the
  die-area goal failed) and CI on a clean clone of `434e251`.
- Own checks, each seen to fail on a bad input: floorplan and spare count
  (fails with an island removed), scan shift (clocks parked low and high),
  four-state reset, rate switch on the routed netlist, SLVT share, clock
  skew, insertion, east register insertion and clock slew, the hold-buffer
  report by class (fails on a netlist without its first buffer),
  equivalence of the tree stage's netlist with the RTL, and the LEF pin
  comparison with release 1.2 (fails on a moved pin).
- Releases 1.0 to 1.2 stay buildable from their commits (Releases above).

Open:

- Release 2.0's recording and release runs on the frozen outline
  (`4a9114d` and later), and the hand-off views of that layout. On
  `434e251` the hand-off stopped at the LEF pin comparison, since its pins
  had moved, so its timing views were not written.
- On the frozen outline's development build, hold is thin: +0.2 ps at SHIFT
  FF on a register-unit path, against +2.8 ps in release 1.2, and the east
  outputs have +13.0 ps against +13.2 ps. Neither has been worked on yet.
- Setup is thin on the east inputs: +0.8 ps at FULL SS on `434e251`, against
  +8.1 ps in release 1.2. The layout tool's timer reads these chains about
  20 ps worse at SS and 35 ps better at FF than sign-off, and the chains step
  by whole delay cells, so the route fixes either trim them below hold in
  HALF or leave them long (record r11, Hold repair and the route fixes).
- The flow's timing report and the hold rounds run on the layout tool's
  timer, which disagrees with sign-off on the east inputs as above; the HALF
  round on extracted wires added no cell, though sign-off read an east input
  0.7 ps short in HALF before the route fixes held the chains.
- The idle count runs while the block builder is stalled, so an east stall
  longer than the window flushes every open block (review case 36, as
  specified and stated in the interface note).
- Review cases 40, 41, 43 and 44 are covered by documents only (the review
  table).
- The block-closing run's timing checks are tied to the present pipeline
  depths (3 detector and 5 to 6 core cycles in, 21 core cycles out), so a
  change of those paths fails them on a correct design.
- One mutant survives, the re-arm position constant in the block builder,
  which no input sequence can show at a port (Testbench, Mutants). The
  sign-off command's draw put no mutant in release 2.0's new logic; eight
  broken copies of it were run instead, and each fails the bench (record r11).
- The spare islands went where the cells are densest, which turned out to be
  the stream buffer and the realigner rather than the block builder, write
  engine and registers that the plan named.
- The stream-buffer banks' pin strip reads over 100% in global routing;
  detailed routing closes it with no violation.
- The two SPEF views carry the same extraction, because the kit's rules hold
  one RC model, and the SDC views name a reference register for the west,
  south and SHIFT budgets rather than a value.
- The cell count is above the plan's 52,000 estimate (record r01).
- The patterns of the registers clocked apart in the sign-off configuration
  end in `$*` and so rely on the synthesized register names' suffix.
- Duplications left as they are: `chain_successor` and `chain_cells` repeat
  one walk; `eco/repair.tcl` repeats the setup lines of `read_stage`; the
  picture rules repeat each other; the detector driver's `beat_seen` call
  has no null guard.

## RTL freeze

The RTL of release 2.0 is frozen at commit `0e5cd08`, with `NUM_STREAMS` = 6
and 70,420 synthesized cells by the synthesis report (70,410 by the sign-off
command's count, record r11). Later commits change the testbench, flow and
documents only. The outline is release 1.2's: a core of 168.16 x 235.44 um
(39,592 um2) in a die of 170.32 x 237.60 um. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutants and coverage checks, then synthesis,
floorplan, placement with the spare cells, scan stitching and the clock
tree, the floorplan check (and its run on a damaged copy, which must fail),
the scan shift simulation and the equivalence check on the tree stage's
netlist, and the sign-off command's early checks on the placed database.
On a clean clone of `434e251` with an empty `HOME` it took 27 minutes with
4 threads, beside the recording run, and on `84e9786` (the frozen outline)
21 minutes with 6 threads (record r11). A whole sign-off run took
about 2 hours on 8 threads, most of it in the exceptions audit, which runs
one thread a mode.

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make floorplan pdn place scan cts route route-fixes final` | The layout stages, a database each in `build/layout`; `route` runs the hold rounds on extracted wires one mode a process |
| `make timing`, `make clock-report` | Slack per mode, insertion and skew per domain |
| `make own-checks` | Scan shift, four-state reset, switch, SLVT, clock, floorplan and spare checks and the hold-buffer report, each with its failing-input run |
| `make signoff` | The whole sign-off run, then `own-checks` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make handoff` | GDS, netlists, SPEF, SDC, LEF and Liberty views in `build/handoff`, each checked; the LEF's pins against release 1.2's |
| `make model` | The protocol models (needs the Debian package rumur) |

`build/` may be a link to a folder outside the checkout. The flow redoes a
stage when the content of its inputs changes. The routing stage's fixes run
the scripts in `flow/eco` in the order of their names. Release 1.2's ECO
scripts are kept in `eco/` for the next ECO, and no make target runs them at
this commit.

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
| `tb/` | Testbench and reference model |
| `eco/` | Release 1.2's ECO scripts, kept for the next ECO |
| `doc/` | Specification, interface note, review table, integration notes |
| `formal/` | Murphi models |
| `constraints/` | One SDC per mode |
| `flow/` | Flow library, the block's settings, the routing stage's fixes and hand-off rules |
| `scripts/` | Floorplan and spare check, clock report, hold buffer report, SLVT share |
| `tests/cases/` | Own netlist tests and damaged inputs |
| `tools/` | Tool commands, synthesis script, equivalence job |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `runs/` | Run table, records and `signoff.csv` |
