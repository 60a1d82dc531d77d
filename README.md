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

**Status: release 2.0 (`09f53c8`) is signed off.** Its release run on a
clean checkout of `09f53c8` gave SIGNOFF PASS (29 checks passed, the record
check among them), with every own check passing, on the same layout as its
recording run on `fa02ab2` (SIGNOFF PASS, 28 checks). Its hand-off views are
built and checked. Release 2.0's RTL is frozen at `0e5cd08` (release 1.2's
idle flush in the source and review case 34 fixed at its cause). Its outline,
pins and pin order are release 1.2's (the LEF's 1,213 pin blocks equal
release 1.2's), and it adds 768 spare cells for metal-only ECOs (record
r11). FULL setup (+5.7 ps) and east output setup (+13.0 ps) are thinner than
release 1.2's; the Open list and record r11 say why.

The integration notes for the controller top (pins, clocks, resets, budgets,
scan, power, the hand-off views and what release 2.0 changes for the top)
are the Dundalk-DMA integration notes in `doc/`.

## Releases

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 2.0 | `09f53c8` (RTL frozen at `0e5cd08`) | New base: release 1.2's function in the RTL, case 34 fixed, spare cells, layout built again (record r11) | `git checkout 09f53c8`, then `make signoff`; later commits change documents and records, and `524ec78` the SHIFT hold round's script with a byte-identical layout (record r11) |
| 1.2 | `9f54626` | Idle flush as a functional ECO on release 1.1's layout (record r10) | `git checkout 9f54626`, then `make signoff` (builds release 1.1's layout, applies the ECO) |
| 1.1 | `110ad5d` | East port budgets from the clock pins (record r09) | `git checkout 110ad5d`, then `make signoff` |
| 1.0 | `8d73367` | First release (records r07 and r08) | `git checkout 8d73367`, then `make signoff` |

Each release is rebuilt from a clean checkout of its commit with an empty
`build/` (`SIGNOFF_FLAGS=--release` for its release bars).

## Targets and results

The figures come from record r11: the sign-off figures from the recording
run on a clean checkout of `fa02ab2` (SIGNOFF PASS), the other rows from the
project's own checks in that run, unless the row says otherwise. Release
1.2's figures are in record r10.

| Target | Limit | Measured (r11, recording run on `fa02ab2`) |
|---|---|---|
| Setup, hold, gating and pulse width, FULL, HALF, SHIFT at SS, TT and FF, extracted | >= 0 | pass, 66 of 66 items; FULL setup +5.7 ps (SS, an east input), worst hold +2.8 ps (HALF FF), SHIFT FF hold +4.0 ps |
| East outputs, setup from the clock pin (FULL, SS) | >= 0 | +13.0 ps (`pcie_cpl_tready`); HALF +329.4 ps |
| Slew and capacitance at every pin | Liberty limits (0.32 ns slew) | pass, 19 of 19 items |
| Skew, core and detector domains, slow corner, every mode (the specification, Clock trees) | <= 80 ps | 72.3 ps core in FULL, 72.2 ps in HALF, 33.7 ps in SHIFT; 21.4 ps detector |
| Insertion from each clock pin through its mux, slow corner, every mode | <= 350 ps | 302.1 ps worst (core, SHIFT) |
| East output registers' insertion against 320 ps less each register's own output path (FULL) | within each limit | all 395 within; least margin +18.2 ps FULL, +333.0 ps HALF |
| Clock slew at every pin of the clock network | 75 ps SS, 60 ps TT and FF | 57.1 ps SS, 53.7 ps TT, 52.3 ps FF |
| Switch simulation on the routed netlist | no phase under half the faster period, byte-exact rings | pass |
| Scan shift on the routed netlist, clocks parked low and high | every chain flushes | 16 chains of 1,461 to 1,506 flops, clocks parked 0 and 1 |
| Four-state reset simulation, RTL and routed netlist | no control output unknown after reset | pass on both |
| SLVT share | <= 25% | 6.1% of 81,258 cells |
| Utilization after placement (floorplan check) | <= 66% | 57.6% with spares, 57.4% without |
| Spare cells, counted on the final layout | as planned | 52 of 52 islands, 768 cells, 104 spare scan flops (84 core, 16 detector, 4 APB) |
| Static IR drop per rail | <= 2% | 1.58% worst rail (VSS), 1.24% VDD |
| Power on the workload run (TT) | reported | 107.9 mW |
| DRC, LVS, routing | 0 | 0 violations, 0 router violations, LVS pass |
| Equivalence, final netlist against synthesis and against the RTL | equal | pass (sign-off's equiv and rtl); the spare flops raised no objection |
| LEF pins against release 1.2's | equal | equal, 1,213 pin blocks (`make handoff` on the recording run's layout) |
| Request beats per 1000 core cycles | >= 1000 | 1000 |
| Die area (goal of the frozen outline) | <= 40,469 um2 | 40,467 um2 |
| Cells, buffers and ties aside (planned about 52,000) | ceiling 104,000 | 70,410 synthesized (sign-off's count; 70,420 by the synthesis report), 81,258 placed with the 768 spares |
| Bench run time, twelve runs | < 40 s | 9.5 s (sign-off's bench check, 20 of 20, `rtl_simulation_s`, beside other runs) |
| Mutants caught, all modules and control logic | >= 85%, >= 70% | 29 of 30, 20 of 20 |
| Line and branch coverage | >= 90% | 98.96%, 98.33% |

Margins against release 1.2: hold (+2.8 ps) and core skew (72.3 against
72.9 ps) are no thinner; FULL setup (+5.7 against +8.1 ps) and east output
setup (+13.0 against +13.2 ps) are, and record r11 (Margins against release
1.2) gives why.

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
- Release 2.0's recording run on a clean checkout of `fa02ab2` (SIGNOFF
  PASS, 28 checks passed, every own check passed), its release run on a clean
  checkout of `09f53c8` (SIGNOFF PASS, 29 checks passed, every own check
  passed, the same final DEF and netlist) and CI on a clean clone of
  `fa02ab2`. The earlier recording run on `434e251` failed the die-area goal
  alone, because the outline was sized again (record r11).
- Release 2.0's hand-off on the recording run's layout: GDS, both netlists
  (supply check), SPEF, SDC per mode (within 2 ps of sign-off), LEF (its
  pins equal release 1.2's), the six Liberty views (within 5 ps of flat
  timing) and the east arcs, each check also seen to fail on its damaged
  input (record r11, Hand-off).
- Own checks, each seen to fail on a bad input: floorplan and spare count
  (fails with an island removed), scan shift (clocks parked low and high),
  four-state reset, rate switch on the routed netlist, SLVT share, clock
  skew, insertion, east register insertion and clock slew, the hold-buffer
  report by class (fails on a netlist without its first buffer),
  equivalence of the tree stage's netlist with the RTL, and the LEF pin
  comparison with release 1.2 (fails on a moved pin).
- Releases 1.0 to 1.2 stay buildable from their commits (Releases above).

Open:

- Setup is thinner on the east inputs than in release 1.2: +5.7 ps at FULL
  SS on one chain (`pcie_cpl_tdata[121]` to `u_wreng.u_cpl.data_q[97]`),
  against +8.1 ps. That chain keeps +29.0 ps of hold in HALF, so it holds
  more delay than hold needs, but the layout tool's timer reads it at -4.5 ps
  of setup and the route fixes hold every east input chain, so no stage
  trims it (record r11, Margins against release 1.2).
- East output setup from the pin is +13.0 ps, 0.2 ps under release 1.2's
  +13.2 ps, on the tree built again; it was not worked on.
- Hold inside the block is +4.0 ps at SHIFT FF and +6.2 ps at FULL FF on
  register paths (record r11, recording run on `fa02ab2`). A top's flat timing can read hold inside a block a few ps
  worse than the block alone; the integration notes ask the top to time
  SHIFT and FF hold flat.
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
On a clean clone of `fa02ab2` with an empty `HOME` it took 23 minutes with
6 threads, beside the recording run (record r11). A whole sign-off run took
about 2 hours on 8 threads (125 minutes for the recording run on `fa02ab2`),
most of it in the exceptions audit, which runs one thread a mode.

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
