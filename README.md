# Dundalk-DMA

Dundalk-DMA (`dundalk_dma`) is the multi-stream DMA writer of a
detector-readout PCIe controller. It takes byte-packed event fragments from
the detector aggregator on a 256-bit AXI4-Stream, packs them per stream into
blocks with a type/size table and a trailer, and writes the blocks into host
ring buffers as posted writes of up to 256 bytes, each followed by a
write-pointer post. It is one flat ASAP7 block with ten SRAM macros, a 1.0 GHz
core clock and two rate modes (FULL: PCIe Gen5 and 25G links, HALF: Gen4 and
10G links), plus SHIFT for scan.

![Routed layout](runs/pictures/r09_final_layout.png)

**Status: signed off (SIGNOFF PASS). Release 1.1 is commit `110ad5d`;
release 1.0 is `8d73367`.** The locked limits now time the east port
(`pcie_rq_*`, `pcie_cpl_*`) from the clock pins in FULL and HALF. On a clean
checkout of `110ad5d` with an empty `build/`, the recording run
(`make signoff SIGNOFF_FLAGS=--record THREADS=8`) gave SIGNOFF PASS (28
checks) with every own check passing, and wrote a `runs/signoff.csv`
byte-identical to the committed one; the release run
(`make signoff SIGNOFF_FLAGS=--release THREADS=8`) on another clean checkout
of the same commit gave SIGNOFF PASS (29 checks, record 21 of 21), with
every own check passing (record r09). Commit `b961dd0` moves three flow procedures
without changing what the flow builds (byte-identical stage outputs); its
own release run also gave SIGNOFF PASS with every own check, and CI passed
on it. An earlier release run
on `ff22341`, with the same layout, also passed; its record came from a run
that had stopped in the clocks check.

The integration notes for the controller top (pins, clocks, resets, budgets,
scan, power and the hand-off views) are the Dundalk-DMA integration notes in
`doc/`.

## Targets and results

Every figure comes from record r09: the sign-off figures from the recording
and release runs on `110ad5d`, the other rows from the own checks of the
recording run, unless the row says otherwise. The runs on `ff22341` and
`9850f96` and the release run on `b961dd0` gave the same figures on a
byte-identical layout. Later commits change only documents and records.

| Target | Limit | Measured (r09, `110ad5d`) |
|---|---|---|
| Setup, hold, gating and pulse width, FULL, HALF, SHIFT at SS, TT and FF, extracted | >= 0 | pass, 66 of 66 items; FULL setup +8.1 ps (SS, an east input), worst hold +2.5 ps (SHIFT FF) |
| East outputs, setup from the clock pin (FULL, SS) | >= 0 | +13.6 ps (`pcie_cpl_tready`); HALF +332.8 ps |
| East inputs, hold from the clock pin (FULL and HALF, every corner) | >= 0 | +10.8 ps at FF in FULL, +10.9 ps in HALF; input setup at SS +8.1 ps with the hold delay in |
| Slew and capacitance at every pin | Liberty limits (0.32 ns slew) | pass, 19 of 19 items; worst slew 0.2653 ns |
| Skew, core and detector domains, slow corner, every mode (the specification, Clock trees) | <= 80 ps | 72.9 ps core in FULL, 72.8 ps in HALF, 32.1 ps in SHIFT; 13.8 ps detector (`make clock-report`) |
| Insertion from each clock pin through its mux, slow corner, every mode | <= 350 ps | 297.3 ps worst (core, SHIFT) |
| East output registers' insertion against 320 ps less each register's own output path (FULL) | within each limit | all 395 within; least margin +19.1 ps FULL, +338.9 ps HALF (`u_wreng.u_cpl.ready_q`) |
| Clock slew at every pin of the clock network | 75 ps SS, 60 ps TT and FF | 61.1 ps SS, 53.5 ps TT, 51.6 ps FF (sign-off: register clock pins 38.8 ps at TT) |
| Switch simulation on the routed netlist | no phase under half the faster period, byte-exact rings | shortest phase 500 ps core, 640 ps detector; 6 rings byte-exact |
| Scan shift on the routed netlist, clocks parked low and high | every chain flushes | 16 chains of 1,452 to 1,486 flops, clocks parked 0 and 1 |
| Four-state reset simulation, RTL and routed netlist | no control output unknown after reset | pass on the RTL and the routed netlist |
| SLVT share | <= 25% | 6.1% of 83,411 cells |
| Utilization after placement (floorplan check) | <= 66% | 57.9% (sign-off's placement figure) |
| Static IR drop per rail | <= 2% | VDD 1.29%, VSS 1.58% |
| Power on the workload run (TT) | reported | 107.3 mW, 72.8 mW of it in the macros |
| DRC, LVS, routing | 0 | 0 violations, 0 router violations, 0 LVS faults |
| Equivalence, final and synthesized netlists against the RTL | equal | pass (sign-off, r09); the tree stage's netlist proved by `make equivalence` in CI on a clean clone of `110ad5d` |
| Request beats per 1000 core cycles | >= 1000 | 1000 |
| Die area (goal of the frozen outline) | <= 40,469 um2 | 40,467 um2 (170.32 x 237.60 um) |
| Cells, buffers and ties aside (planned about 52,000) | ceiling 104,000 | 72,187 (83,411 placed) |
| Hold buffers | as few as hold needs | 4,412 (344.9 um2), 1,327 of them on the east inputs; 2,960 in release 1.0 |
| Mutants caught, all modules and control logic | >= 85%, >= 70% | 29 of 30, 20 of 20 |
| Line and branch coverage | >= 90% | 98.7%, 97.9% |

The mux combining gates have clock-gating checks in FULL and HALF at SS, TT
and FF (the AND2 of each functional leg of the core and detector muxes and of
the APB mux). SHIFT has none, because `scan_mode` holds every enable
constant there; the scan shift simulation covers the scan leg instead (the
specification, Modes).

## Closed and open

Closed:

- Specification, interface note, review table and integration notes
  (`doc/`), with the cases of all three reviews.
- Two Murphi models of the write engine's ring and descriptor protocol
  (`make model`, outside CI).
- RTL of every unit at full size with `NUM_STREAMS` = 6, frozen at `8be9b0d`
  apart from the simulation-only assertion guards, and the testbench with
  twelve runs, coverage and mutants.
- Constraints for FULL, HALF and SHIFT, the east port from the clock pins,
  synthesis, 16 scan chains stitched again by clock leaf after the tree, the
  east port registers on an early branch, hold repair from global routing
  on, a scripted ECO stage, and a routed, filled layout and GDS.
- The recording run and the release run of record r09, and
  `runs/signoff.csv`.
- Own checks, each seen to fail on a bad input: floorplan, scan shift (clocks
  parked low and high), four-state reset, rate switch on the routed netlist,
  SLVT share, clock skew, insertion, east register insertion and clock slew,
  equivalence of the tree stage's netlist with the RTL.
- Hand-off views built by `make handoff` and checked, the east port arcs
  included (record r09).
- Release 1.1 (`110ad5d`, record r09) and release 1.0 (`8d73367`, record
  r08).

Open:

- One mutant survives, the re-arm position constant in the block builder,
  which no input sequence can show at a port (Testbench, Mutants). The
  sign-off command accepts no open row for a check that passes, so it stands
  in the test plan only.
- Margins are thin: FULL setup +8.1 ps at SS (an east input with its hold
  delay), worst hold +2.5 ps, core skew 72.9 ps against 80 ps. The flow's
  own extraction reads SHIFT's crossings from the detector side up to 6 ps
  better than sign-off's, which the 8 ps SHIFT margin on extracted wires
  covers.
- Hold buffers rose from 2,960 to 4,412: 1,327 delay the east inputs, and
  the SRAM inputs doubled because the macro clocks now pass buffer chains.
  No recovery of buffers that extracted wires no longer need is made.
- The stream-buffer banks' pin strip reads 124% in global routing (3.0% of
  the die over 100%); detailed routing closes it with no violation.
- The two SPEF views carry the same extraction, because the kit's rules hold
  one RC model, and the SDC views name a reference register for the west,
  south and SHIFT budgets rather than a value.
- The cell count is 40% above the plan's 52,000 estimate (record r01).
- In SHIFT the east branch's delayed scan input arrives 15 ps after the core
  tree's mean (307.2 against 291.9 ps on global routes), because its delay
  buffers step about 20 ps; the core skew in SHIFT is 32.1 ps.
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
command's lock, design, bench, mutants and coverage checks, then synthesis,
floorplan, placement, scan stitching and the clock tree, the floorplan check
(and its run on a damaged copy, which must fail), the scan shift simulation
and the equivalence check on the tree stage's netlist, and the sign-off
command's early checks on the placed database. On a clean clone with an
empty `HOME` it took 18 minutes with 4 threads on `110ad5d`, beside a
sign-off run on the same machine (record r09).

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make floorplan pdn place scan cts route eco final` | Layout stages, a database each in `build/layout` |
| `make timing`, `make clock-report` | Slack per mode, insertion and skew per domain |
| `make own-checks` | Scan shift, four-state reset, switch, SLVT, clock and floorplan checks and their failing-input runs |
| `make signoff` | The whole sign-off run, then the own checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make handoff` | GDS, netlists, SPEF, SDC, LEF and Liberty views in `build/handoff`, each checked |
| `make model` | The protocol models (needs the Debian package rumur) |

`build/` may be a link to a folder outside the checkout. The flow redoes a
stage when the content of its inputs changes. The ECO stage runs the scripts
in `flow/eco` in the order of their names.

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
| `doc/` | Specification, interface note, review table, integration notes |
| `formal/` | Murphi models |
| `constraints/` | One SDC per mode |
| `flow/` | Flow library, the block's settings, ECO edits and hand-off rules |
| `scripts/` | Floorplan check, clock report, hold buffer report, SLVT share |
| `tests/cases/` | Own netlist tests and damaged inputs |
| `tools/` | Tool commands, synthesis script, equivalence job |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `runs/` | Run table, records and `signoff.csv` |
