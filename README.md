# Dundalk-DMA

Dundalk-DMA (`dundalk_dma`) is the multi-stream DMA writer of a
detector-readout PCIe controller. It takes byte-packed event fragments from
the detector aggregator on a 256-bit AXI4-Stream, packs them per stream into
blocks with a type/size table and a trailer, and writes the blocks into host
ring buffers as posted writes of up to 256 bytes, each followed by a
write-pointer post. It is one flat ASAP7 block with ten SRAM macros, a 1.0 GHz
core clock and two rate modes (FULL: PCIe Gen5 and 25G links, HALF: Gen4 and
10G links), plus SHIFT for scan.

![Routed layout](runs/pictures/layout_small.png)

**Status: signed off (SIGNOFF PASS). Release 1.0 is commit `8d73367`.** The whole sign-off run of record r07 ran on a clean
checkout of commit `3972765` with an empty `build/`. It gave SIGNOFF PASS with every check, every own check of `make signoff` passed, and its figures are recorded in `runs/signoff.csv`.
The release run (`signoff run --release`) on a clean checkout of `8d73367`,
the commit that adds that record, passed with the same figures (record r08).

The integration notes for the controller top (pins, clocks, resets, budgets,
scan, power and the hand-off views) are in `doc/integration.rst`.

## Targets and results

Every figure comes from record r07, the whole sign-off run with `--record`
and the project's own checks of `make signoff` on commit `3972765`, unless
the row says otherwise. Later commits change only documents and records, and
the hand-off rules in a way that leaves the views unchanged (`c36d3cb`).

| Target | Limit | Measured (r07, `3972765`) |
|---|---|---|
| Setup, hold, gating and pulse width, FULL, HALF, SHIFT at SS, TT and FF, extracted | >= 0 | pass, 66 of 66 items; FULL setup +57.8 ps (SS), worst hold +2.1 ps (FULL FF) |
| Slew and capacitance at every pin | Liberty limits (0.32 ns slew) | pass, 19 of 19 items; worst slew 0.2424 ns |
| Skew, core and detector domains, slow corner, every mode | <= 80 ps | 67.7 ps core, 34.8 ps detector (`make clock-report`) |
| Insertion from each clock pin through its mux, slow corner, every mode | <= 350 ps | 265.4 ps worst (APB tree, SHIFT) |
| Insertion to the east port registers (the specification, Budgets) | <= 220 ps | not met: mean 270.2 ps at SS in FULL; sign-off's port budgets, taken from that mean, pass |
| Switch simulation on the routed netlist | no phase under half the faster period, byte-exact rings | shortest phase 500 ps core, 640 ps detector; 6 rings byte-exact |
| Scan shift on the routed netlist, clocks parked low and high | every chain flushes | 16 chains of 1,452 to 1,486 flops, 0 errors |
| Four-state reset simulation, RTL and routed netlist | no control output unknown after reset | pass |
| SLVT share | <= 25% | 3.2% of 82,498 cells |
| Utilization after placement (floorplan check) | <= 66% | 56.7% |
| Static IR drop per rail | <= 2% | VDD 1.24%, VSS 1.58% |
| Power on the workload run (TT) | reported | 106.7 mW, 72.8 mW of it in the macros |
| DRC, LVS, routing | 0 | 0 violations, 0 router violations |
| Equivalence, final and synthesized netlists against the RTL | equal | pass (sign-off), and the tree stage's netlist proved in CI |
| Request beats per 1000 core cycles | >= 1000 | 1000 |
| Die area (goal of the frozen outline) | <= 40,469 um2 | 40,467 um2 (170.32 x 237.60 um) |
| Cells, buffers and ties aside (planned about 52,000) | ceiling 104,000 | 72,187 |
| Hold buffers | as few as hold needs | 2,960 (212 um2), 884 on scan links; 11,802 before (record r06) |
| Mutants caught, all modules and control logic | >= 85%, >= 70% | 29 of 30, 20 of 20 |
| Line and branch coverage | >= 90% | 98.7%, 97.9% |

The mux combining gates have clock-gating checks in FULL and HALF at SS, TT
and FF (the AND2 of each functional leg of the core and detector muxes and of
the APB mux). SHIFT has none, because `scan_mode` holds every enable
constant there; the scan shift simulation covers the scan leg instead (the
specification, Modes). The SDC sets no clock slew limit, so clock slew is
judged only against the Liberty limits in the electrical check.

## Closed and open

Closed:

- Specification, interface note, review table and integration notes
  (`doc/`), with the cases of both reviews.
- Two Murphi models of the write engine's ring and descriptor protocol
  (`make model`, outside CI).
- RTL of every unit at full size with `NUM_STREAMS` = 6, frozen at `8be9b0d`
  apart from the simulation-only assertion guards, and the testbench with
  twelve runs, coverage and mutants.
- Constraints for FULL, HALF and SHIFT, synthesis, 16 scan chains stitched
  again by clock leaf after the tree, hold repair from global routing on, a
  scripted ECO stage, and a routed, filled layout and GDS.
- The whole sign-off run of record r07 and `runs/signoff.csv` from it.
- Own checks, each seen to fail on a bad input: floorplan, scan shift (clocks
  parked low and high), four-state reset, rate switch on the routed netlist,
  SLVT share, clock skew and insertion, equivalence of the tree stage's
  netlist with the RTL.
- Hand-off views built by `make handoff` and checked (record r08).
- Release 1.0: the release run on `8d73367` passed (record r08), and on that
  clean checkout every own check of `make signoff` and every check of
  `make handoff` passed again.

Open:

- One mutant survives, the re-arm position constant in the block builder,
  which no input sequence can show at a port (`tb/README.rst`, Mutants). The
  sign-off command accepts no open row for a check that passes, so it stands
  in the test plan only.
- The east port registers' clock arrives at 270.2 ps on average (SS,
  FULL), over the 220 ps that the specification's pin-referenced east budget
  allows. The clock report does not judge it, nor clock slew at every tree
  pin, although the specification's list of checks names both; sign-off's
  electrical check holds every pin to the Liberty slew limit (worst clock
  slew 44.3 ps).
- 154 scan links and 185 register ends still need hold buffers, and about
  1,460 buffered ends meet hold without their buffers once extracted; no
  recovery of those buffers is made (record r06).
- The stream-buffer banks' pin strip reads 122% in global routing (3.1% of
  the die over 100%); detailed routing closes it with no violation (record
  r06).
- The two SPEF views carry the same extraction, because the kit's rules hold
  one RC model, and the SDC views name a reference register for the port
  budgets rather than a value, since one value cannot serve both corners
  (record r08).
- The cell count is 40% above the plan's 52,000 estimate (record r01).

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
empty `HOME` it took 19 minutes with 4 threads.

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
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and OpenSTA for pictures and the hand-off SPEF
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
