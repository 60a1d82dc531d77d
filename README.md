# Dundalk-DMA

Dundalk-DMA (`dundalk_dma`) is the multi-stream DMA writer of a
detector-readout PCIe controller. It takes byte-packed event fragments from
the detector aggregator on a 256-bit AXI4-Stream, packs them per stream into
blocks with a type/size table and a trailer, and writes the blocks into host
ring buffers as posted writes of up to 256 bytes, each block followed by a
write-pointer post. It is one flat ASAP7 block with ten SRAM macros, a 1.0
GHz core clock and two rate modes (FULL: PCIe Gen5 and 25G links, HALF: Gen4
and 10G links), plus SHIFT for scan.

![Routed layout of the recording run on beb9dd3, spare cells marked](runs/pictures/r13_spares.png)

**Status: signed off at `beb9dd3`.** The RTL after release 2.0 mends five
defects. Three came with record r12 (one-beat fragments of one stream
stalled the west port at `NUM_STREAMS` 9 to 12, a stream that had lost all
four read tags stopped every stream, and ring setup written during a
stream's drain was taken), and two more with record r13 (a stream in error
with a block open refused a new ring before `CLEAR_ERROR`, and a stream
enabled again with four reads on their way dropped its fragments). The
layout was built again with release 2.0's outline and pins and its flow,
with the east clock branch's skew target lowered from 80 to 74 ps on
placement estimates, so that the routed core skew stays under its limit. The
recording run on a clean checkout of `beb9dd3` gave SIGNOFF PASS (28 checks
passed) with every own check passing, and the hand-off views were built and
checked on its layout (record r13). Release 2.0 (`09f53c8`) remains the last
release.

The integration notes for the controller top (pins, clocks, resets, budgets,
scan, power, the hand-off views and what changes for the top) are the
Dundalk-DMA integration notes in `doc/`.

## Releases

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 2.0 | `09f53c8` (RTL frozen at `0e5cd08`) | New base: release 1.2's function in the RTL, case 34 fixed, spare cells, layout built again (record r11) | `git checkout 09f53c8`, then `make signoff`; `524ec78` changed the SHIFT hold round's script with a byte-identical layout (record r11), and the commits after `01c8a1a` change the RTL (records r12 and r13) |
| 1.2 | `9f54626` | Idle flush as a functional ECO on release 1.1's layout (record r10) | `git checkout 9f54626`, then `make signoff` (builds release 1.1's layout, applies the ECO) |
| 1.1 | `110ad5d` | East port budgets from the clock pins (record r09) | `git checkout 110ad5d`, then `make signoff` |
| 1.0 | `8d73367` | First release (records r07 and r08) | `git checkout 8d73367`, then `make signoff` |

Each release is rebuilt from a clean checkout of its commit with an empty
`build/` (`SIGNOFF_FLAGS=--release` for its release bars).

## Targets and results

The figures come from record r13: the sign-off figures from the recording
run on a clean checkout of `beb9dd3` (SIGNOFF PASS), the other rows from the
project's own checks in that run, unless the row says otherwise. Release
2.0's figures are in record r11 and those of the layout before this one in
record r12.

| Target | Limit | Measured (r13, recording run on `beb9dd3`) |
|---|---|---|
| Setup, hold, gating and pulse width, FULL, HALF, SHIFT at SS, TT and FF, extracted | >= 0 | pass, 66 of 66 items; FULL setup +3.2 ps (SS, an east input), worst hold +5.8 ps (SHIFT FF, between registers), +6.3 ps between registers at FULL FF, +6.2 ps on an east input at HALF FF |
| East outputs, setup from the clock pin (FULL, SS) | >= 0 | +4.6 ps (`pcie_cpl_tready`); HALF +322.8 ps |
| Slew and capacitance at every pin | Liberty limits (0.32 ns slew) | pass, 19 of 19 items |
| Skew over every sink, registers and SRAM clock pins, core and detector domains, slow corner, every mode (the specification, Clock trees) | <= 80 ps | 73.9 ps core in FULL and HALF, 68.1 ps in SHIFT; 30.4 ps detector in FULL, 31.4 ps in HALF and SHIFT |
| Insertion from each clock pin through its mux, slow corner, every mode | <= 350 ps | 303.0 ps worst (core, SHIFT) |
| East output registers' insertion against 320 ps less each register's own output path (FULL) | within each limit | all 395 within; least margin +6.5 ps FULL, +324.3 ps HALF |
| Clock slew at every pin of the clock network | 75 ps SS, 60 ps TT and FF | 53.4 ps SS, 46.4 ps TT, 45.1 ps FF |
| Switch simulation on the routed netlist | no phase under half the faster period, byte-exact rings | pass |
| Scan shift on the routed netlist, clocks parked low and high | every chain flushes | 16 chains of 1,461 to 1,510 flops, clocks parked 0 and 1 |
| Four-state reset simulation, RTL and routed netlist | no control output unknown after reset | pass on both |
| SLVT share | <= 25% | 5.9% of 82,260 cells |
| Utilization after placement (floorplan check) | <= 66% | 57.8% with spares, 57.6% without |
| Spare cells, counted on the final layout | as planned | 52 of 52 islands, 768 cells |
| Static IR drop per rail | <= 2% | 1.74% worst rail (VSS), 1.24% VDD |
| Power on the workload run (TT) | reported | 107.8 mW |
| DRC, LVS, routing | 0 | 0 violations, 0 router violations, LVS pass |
| Equivalence, final netlist against synthesis and against the RTL | equal | pass (sign-off's equiv and rtl) |
| LEF pins against release 1.2's | equal | equal, 1,213 pin blocks (`make handoff` on the recording run's layout) |
| Request beats per 1000 core cycles | >= 1000 | 1000 |
| One stream of one-beat fragments, every `NUM_STREAMS` from 7 to 12 (`make bench-streams`) | no west stall | pass at 7 to 12 (S = 6 in the bench's `short`) |
| Die area (goal of the frozen outline) | <= 40,469 um2 | 40,467 um2 |
| Cells, buffers and ties aside (planned about 52,000) | ceiling 104,000 | 70,704 synthesized (sign-off's count), 82,260 placed with the 768 spares |
| Bench run time, twelve runs | < 40 s | 15.1 s (sign-off's bench check, 20 of 20, `rtl_simulation_s`, beside other runs) |
| Mutants caught, all modules and control logic | >= 85%, >= 70% | 29 of 30, 20 of 20 |
| Line and branch coverage | >= 90% | 98.98%, 98.34% |

Margins against record r12's layout: FULL setup (+3.2 against +2.8 ps),
east output setup (+4.6 against +2.8 ps) and hold (+5.8 against +5.7 ps)
are about as thin as they were, and the core skew over every sink is wider
(73.9 against 68.3 ps), since the east branch now leads the main tree by as
much as its target allows; record r13 (Layout) gives why. Against release
2.0, FULL setup (+5.7 ps) and east output setup (+13.0 ps) are thinner and
hold (+2.8 ps) is wider.

The mux combining gates have clock-gating checks in FULL and HALF at SS, TT
and FF (the AND2 of each functional leg of the core and detector muxes and of
the APB mux). SHIFT has none, because `scan_mode` holds every enable
constant there; the scan shift simulation covers the scan leg instead (the
specification, Modes).

## Closed and open

Closed:

- Specification, interface note, review table and integration notes
  (`doc/`), with the cases of every review and those found in release 2.0
  and after its repairs (the review table, rows 46 to 52).
- Two Murphi models of the write engine's ring and descriptor protocol
  (`make model`, outside CI).
- RTL of every unit at full size with `NUM_STREAMS` = 6, legal from 6 to 12.
  After release 2.0: the table-window guard counts a close only for a first
  beat that closes the open block, a stream whose four read tags are lost
  is refused at admission and, with data waiting, enters error past the
  time-out, and ring setup is refused until a disabled stream has drained
  (record r12). A stream in error takes a new ring once only the open slot
  of its block is left, and a stale tag counts as lost only once its read is
  past the time-out (record r13). The testbench with twelve runs and `make
  bench-streams` (the `short` run at 7 to 12 streams), each new case failing
  on the RTL before its repair, coverage and mutants.
- Constraints for FULL, HALF and SHIFT, the east port from the clock pins,
  synthesis, 16 scan chains stitched again by clock leaf after the tree, the
  east port registers on an early branch delayed by head sizes, spare-cell
  islands for metal-only ECOs, hold repair from global routing on with one
  process per mode on extracted wires, the routing stage's scripted fixes,
  and a routed, filled layout and GDS.
- The recording run on a clean checkout of `beb9dd3` (SIGNOFF PASS, every
  own check passed) and CI on a clean clone of `beb9dd3` (record r13).
- The hand-off on that run's layout: GDS, both netlists (supply check,
  197,100 cells), SPEF, SDC per mode (within 2 ps of sign-off), LEF (its
  pins equal release 1.2's), the six Liberty views (within 5 ps of flat
  timing, each written by a timer run that loads its own corner alone) and
  the east arcs (`pcie_cpl_tready` 292.2 ps against 320 in the FULL slow
  view), each check also seen to fail on its damaged input (record r13,
  Hand-off).
- Own checks, each seen to fail on a bad input: floorplan and spare count
  (fails with an island removed), scan shift (clocks parked low and high),
  four-state reset, rate switch on the routed netlist, SLVT share, clock
  skew over every sink, insertion, east register insertion and clock slew,
  the hold-buffer report by class (fails on a netlist without its first
  buffer), equivalence of the tree stage's netlist with the RTL, the LEF pin
  comparison with release 1.2 (fails on a moved pin), and the one-stream
  rate at 7 to 12 streams (fails at 9 to 12 on release 2.0's RTL).
- Releases 1.0 to 2.0 stay buildable from their commits (Releases above).

Open:

- Setup margins are thin: +3.2 ps at FULL SS on an east input
  (`pcie_cpl_tdata[93]` to `u_wreng.u_cpl.data_q[69]`, behind its hold
  chain) and +4.6 ps on the east output `pcie_cpl_tready`. The east clock
  branch is delayed behind the main core tree on placement estimates, and
  the routed skew has come out from 6.7 ps under to 3.1 ps over them, so
  the target of 74 ps keeps 6 ps of the skew limit in hand and the east
  outputs pay for it (record r13, Layout).
- The flow's timing report and the hold rounds run on the layout tool's
  timer, which reads the east input chains about 8 ps worse than sign-off
  for setup (-4.6 ps against +3.2 ps on the layout of record r13), so the
  route fixes hold every east input chain and no stage trims them. Its hold
  on those inputs differs from sign-off's by up to 5 ps either way: a trial
  layout at a skew target of 76 ps read +5.2 ps after its HALF round and
  +0.5 ps in sign-off (record r13, Layout).
- Hold inside the block is +5.8 ps at SHIFT FF and +6.3 ps at FULL FF on
  register paths. A top's flat timing can read hold inside a block a few ps
  worse than the block alone; the integration notes ask the top to time
  SHIFT and FF hold flat.
- The old table-window guard could also open a block over an unread table at
  12 streams with east stalls, seen only with an assertion in a scratch
  harness; no bench case reaches it (review case 46).
- The completion-latency figure behind the rates (500 core cycles), the idle
  flush's closing time and the rate change's step 2 bound were measured in
  scratch simulations on release 2.0's RTL; step 2's bound was not run in
  HALF, with other values of `TIMEOUT` or with chains of more than two
  streams, and review case 50 has no bench case (record r12).
- The bench case of a stream enabled again with four reads on their way
  returns completions 400 to 500 core cycles after their reads, a narrow part
  of the range up to 500 that the interface note's rates allow: an earlier
  completion frees a tag before the fragments arrive and hides the defect, and
  the case fails rather than pass in that event. The two-round variant in
  `short` above eight streams keeps about 65 cycles of that margin. The
  new-ring case's retry loop runs only on the RTL before the repair, which
  refused the write, and the reference model's count of stale tags that are
  not lost is set but not compared (record r13, Testbench).
- The idle count runs while the block builder is stalled, so an east stall
  longer than the window flushes every open block (review case 36, as
  specified and stated in the interface note).
- Review cases 40, 41, 43 and 44 are covered by documents only (the review
  table).
- The block-closing run's timing checks are tied to the present pipeline
  depths (3 detector and 5 to 6 core cycles in, 21 core cycles out), so a
  change of those paths fails them on a correct design.
- One mutant survives, the re-arm position constant in the block builder,
  which no input sequence can show at a port (Testbench, Mutants).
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

The RTL is frozen at commit `1c4ea67`, with `NUM_STREAMS` = 6 and 70,704
synthesized cells by the sign-off command's count (record r13); the commits
up to the recording run's `beb9dd3` change the bench, documents and the east
branch's skew target. Record r12's RTL was frozen at `e1e4454`. Release
2.0's RTL was frozen at `0e5cd08`. The outline is release 1.2's: a core of
168.16 x 235.44 um (39,592 um2) in a die of 170.32 x 237.60 um. A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutants and coverage checks, then synthesis,
floorplan, placement with the spare cells, scan stitching and the clock
tree, the floorplan check (and its run on a damaged copy, which must fail),
the scan shift simulation and the equivalence check on the tree stage's
netlist, and the sign-off command's early checks on the placed database.
It also runs `make bench-streams`. On a clean clone of `beb9dd3` with an
empty `HOME` it took 33 minutes with 4 threads, beside the recording run
(record r13). A whole sign-off run took 2 to 3 hours on 8 threads (173
minutes for the recording run on `beb9dd3`), most of it in the exceptions
audit, which runs one thread a mode.

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make floorplan pdn place scan cts route route-fixes final` | The layout stages, a database each in `build/layout`; `route` runs the hold rounds on extracted wires one mode a process |
| `make timing`, `make clock-report` | Slack per mode, insertion and skew per domain |
| `make own-checks` | Scan shift, four-state reset, switch, SLVT, clock, floorplan and spare checks, the hold-buffer report, each with its failing-input run, and `bench-streams` |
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
