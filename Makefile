# The default goal stands ahead of the tool include, which adds a target.
all: cts

include tools/tools.mk

NUM_STREAMS ?= 6
SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
SETTINGS := flow/dundalk_dma.cfg.tcl
NETLIST := $(SYNTH_DIR)/dundalk_dma.v
RTL := rtl/files.f $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*[#/+]' rtl/files.f)
SDC := $(wildcard constraints/*.sdc)
MODES := FULL HALF SHIFT

export FLOW_HOME THREADS NUM_STREAMS

.PHONY: all synth floorplan pdn place scan cts route route-fixes final flow-ci check-floorplan check-floorplan-bad \
        check-spares check-spares-bad \
        scan-sim equivalence clock-report timing hold-buffers hold-buffers-bad pictures early signoff model ci handoff FORCE
.DELETE_ON_ERROR:

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates. Its
# checksum file covers the scripts and the sections of the settings that it
# reads, and is rewritten only when a sum differs. A missing input file or
# section stops the build instead of giving a sum without it.
# Section names are written with underscores for spaces (POWER_GRID).
section_sums = (for section in $(1); do \
	head="\# $$(echo $$section | tr _ ' ')"; \
	grep -qxF "$$head" $(SETTINGS) || { echo "$(SETTINGS): no section $$head" >&2; exit 1; }; \
	awk -v head="$$head" '$$0 == head {on = 1; next} /^\# [A-Z][A-Z ]*$$/ {on = 0} on' $(SETTINGS) | sha256sum | sed "s/-$$/$$section/"; \
	done)

define sums
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(call section_sums,$(2)) && echo "$(3)"; } > $@.new || { rm -f $@.new; echo "$@: an input is missing" >&2; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sum: FORCE
	$(call sums,$(RTL) $(SDC) tools/synth.tcl,,NUM_STREAMS=$(NUM_STREAMS))

$(NETLIST): $(SYNTH_DIR)/synth.sum
	SYNTH_FILE_LIST=rtl/files.f SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/dundalk_dma_full.sdc \
	$(synthesis_run) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_count.rpt

# LAYOUT STAGES
LAYOUT_COMMON := flow/setup.tcl $(SDC)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
scan: $(LAYOUT_DIR)/3b_scan.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
route-fixes: $(LAYOUT_DIR)/6_eco.odb

$(LAYOUT_DIR)/1_floorplan.sum: FORCE $(NETLIST)
	$(call sums,$(LAYOUT_COMMON) $(NETLIST) flow/floorplan.tcl flow/lib/scan.tcl flow/lib/ports.tcl,LIBRARIES FLOORPLAN)

$(LAYOUT_DIR)/2_pdn.sum: FORCE
	$(call sums,$(LAYOUT_COMMON) flow/pdn.tcl,LIBRARIES POWER_GRID)

$(LAYOUT_DIR)/3_place.sum: FORCE
	$(call sums,$(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/lib/ports.tcl flow/lib/clock.tcl flow/lib/scan.tcl,LIBRARIES FLOORPLAN POWER_GRID PLACEMENT SPARES)

$(LAYOUT_DIR)/3b_scan.sum: FORCE
	$(call sums,$(LAYOUT_COMMON) flow/scan.tcl flow/lib/scan.tcl,LIBRARIES PLACEMENT SCAN)

$(LAYOUT_DIR)/4_cts.sum: FORCE
	$(call sums,$(LAYOUT_COMMON) flow/cts.tcl flow/lib/clock.tcl flow/lib/scan.tcl,LIBRARIES PLACEMENT SCAN CLOCK_TREE)

$(LAYOUT_DIR)/5a_route.sum: FORCE
	$(call sums,$(LAYOUT_COMMON) flow/route.tcl flow/lib/clock.tcl,LIBRARIES PLACEMENT ROUTING)

$(LAYOUT_DIR)/6_eco.sum: FORCE
	$(call sums,$(LAYOUT_COMMON) flow/eco.tcl $(sort $(wildcard flow/eco/*.tcl)),LIBRARIES PLACEMENT ROUTING)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sum $(NETLIST)
$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sum $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sum $(LAYOUT_DIR)/2_pdn.odb
$(LAYOUT_DIR)/3b_scan.odb: $(LAYOUT_DIR)/3b_scan.sum $(LAYOUT_DIR)/3_place.odb
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sum $(LAYOUT_DIR)/3b_scan.odb
$(LAYOUT_DIR)/5a_route.odb: $(LAYOUT_DIR)/5a_route.sum $(LAYOUT_DIR)/4_cts.odb
$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.sum $(LAYOUT_DIR)/5_route.odb

$(LAYOUT_DIR)/%.odb:
	$(layout_run) flow/$(word 2,$(subst _, ,$*)).tcl > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$*.log; exit 1; }
	$(layout_log_check) $(LAYOUT_DIR)/$*.log

# HOLD ON EXTRACTED WIRES
# One process a mode, SHIFT, FULL and then HALF, each on the wires of the
# stage before it. The HALF round writes 5_route, which the route fixes read.
define hold_round
$(LAYOUT_DIR)/$(3).sum: FORCE
	$$(call sums,$$(LAYOUT_COMMON) flow/hold.tcl flow/lib/scan.tcl,LIBRARIES PLACEMENT ROUTING,ROUND_MODE=$(1))

$(LAYOUT_DIR)/$(3).odb: $(LAYOUT_DIR)/$(3).sum $(LAYOUT_DIR)/$(2).odb
	ROUND_MODE=$(1) ROUND_INPUT=$(2) ROUND_OUTPUT=$(3) \
	$$(layout_run) flow/hold.tcl > $(LAYOUT_DIR)/$(3).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(3).log; exit 1; }
	$$(layout_log_check) $(LAYOUT_DIR)/$(3).log
	grep '^ROUTE' $(LAYOUT_DIR)/$(3).log
endef

$(eval $(call hold_round,SHIFT,5a_route,5b_hold_shift))
$(eval $(call hold_round,FULL,5b_hold_shift,5c_hold_full))
$(eval $(call hold_round,HALF,5c_hold_full,5_route))

# FINAL LAYOUT AND VIEWS
final: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/6_eco.odb flow/final.tcl
	$(layout_run) flow/final.tcl > $(LAYOUT_DIR)/final.log 2>&1 || { tail -20 $(LAYOUT_DIR)/final.log; exit 1; }

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# REPORTS
# Timing in each mode at both corners, by default of the placed design, the
# tree stage and the final layout: make timing TIMING_STAGES="5b_hold_shift 5c_hold_full 5_route"
# gives the routing stage before and after its FULL and HALF rounds.
TIMING_STAGES ?= 3_place 4_cts final

timing: $(patsubst %,$(LAYOUT_DIR)/%.odb,$(filter-out final,$(TIMING_STAGES))) $(if $(filter final,$(TIMING_STAGES)),$(LAYOUT_DIR)/final.def)
	for stage in $(TIMING_STAGES); do for mode in $(MODES); do \
	  REPORT_STAGE=$$stage REPORT_MODE=$$mode $(layout_run) flow/report.tcl > $(LAYOUT_DIR)/report_$${stage}_$$mode.log 2>&1 || exit 1; \
	  grep '^TIMING' $(LAYOUT_DIR)/report_$${stage}_$$mode.log; \
	done; done

# The tree is judged on the final database, whose wires are extracted.
CLOCK_STAGE ?= final

clock-report: $(LAYOUT_DIR)/final.def
	@status=0; for mode in $(MODES); do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$$mode $(layout_run) scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_$$mode.log 2>&1 || status=1; \
	  grep '^CLOCK' $(LAYOUT_DIR)/clock_$$mode.log || status=1; \
	done; exit $$status

# The report must fail on copies of the tree stage with one core register's
# clock behind eight delay cells, with the east branch behind four, and with
# one leaf buffer made the weakest delay cell, each for its own reason. The
# tree stage is timed on placement estimates, which already put the east
# registers and the long clock legs over their limits, so those two cases
# must also move their figure by at least 50 ps against the undamaged stage.
clock_figure = sed -n 's/^CLOCK FULL  $(1).* $(2) *\(-\?[0-9][0-9.]*\).*/\1/p' $(3) | head -1

clock-report-bad: $(LAYOUT_DIR)/4_cts.odb
	mkdir -p $(CHECKS_DIR)
	-CLOCK_STAGE=4_cts CLOCK_MODE=FULL $(layout_run) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_4_cts_report.log 2>&1
	grep '^CLOCK FULL  slew fast' $(CHECKS_DIR)/clock_4_cts_report.log
	@set -e; for case in delay_clock_leaf:'^CLOCK FULL  core .*skew over' \
	                     delay_east_branch:'^CLOCK FULL  east output registers .* over their limits' \
	                     weak_clock_leaf:'^CLOCK FULL  slew slow .* pins over'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  DAMAGED_ODB=$(CHECKS_DIR)/clock_$$name.odb $(layout_run) tests/cases/$$name.tcl > $(CHECKS_DIR)/clock_$$name.log 2>&1 \
	      || { tail -20 $(CHECKS_DIR)/clock_$$name.log; exit 1; }; \
	  grep -E '^(DELAYED|WEAKENED)' $(CHECKS_DIR)/clock_$$name.log; \
	  if LAYOUT_DIR=$(CHECKS_DIR) CLOCK_STAGE=clock_$$name CLOCK_MODE=FULL $(layout_run) scripts/clock_report.tcl \
	      > $(CHECKS_DIR)/clock_$${name}_report.log 2>&1; then \
	    grep '^CLOCK' $(CHECKS_DIR)/clock_$${name}_report.log; echo "the clock report passed the case $$name"; exit 1; \
	  fi; \
	  grep -E "$$expected" $(CHECKS_DIR)/clock_$${name}_report.log; \
	done
	@before=$$($(call clock_figure,core,skew,$(CHECKS_DIR)/clock_4_cts_report.log)); \
	after=$$($(call clock_figure,core,skew,$(CHECKS_DIR)/clock_delay_clock_leaf_report.log)); \
	echo "core skew $$before ps undamaged, $$after ps with a delayed leaf"; \
	awk -v a="$$before" 'BEGIN {exit !(a != "" && a <= 80)}' || { echo "the undamaged tree stage has no core skew within 80 ps"; exit 1; }
	@before=$$($(call clock_figure,east output registers,least margin,$(CHECKS_DIR)/clock_4_cts_report.log)); \
	after=$$($(call clock_figure,east output registers,least margin,$(CHECKS_DIR)/clock_delay_east_branch_report.log)); \
	echo "east least margin $$before ps undamaged, $$after ps with the branch delayed"; \
	awk -v a="$$before" -v b="$$after" 'BEGIN {exit !(a != "" && b != "" && b < a - 50)}' || { echo "the delayed branch did not move the east margin by 50 ps"; exit 1; }
	@before=$$($(call clock_figure,slew slow,worst,$(CHECKS_DIR)/clock_4_cts_report.log)); \
	after=$$($(call clock_figure,slew slow,worst,$(CHECKS_DIR)/clock_weak_clock_leaf_report.log)); \
	echo "worst clock slew at SS $$before ps undamaged, $$after ps with a weak leaf"; \
	awk -v a="$$before" -v b="$$after" 'BEGIN {exit !(a != "" && b != "" && b > a + 50)}' || { echo "the weak leaf did not raise the worst clock slew by 50 ps"; exit 1; }

# HOLD BUFFERS
# Buffers and delay cells added after synthesis outside the clock network, by
# the class of path that each serves. The report must fail on a copy of the
# synthesized netlist that lacks its first buffer, which would then count as
# added.
HOLD_STAGE ?= final
HOLD_LOG = $(LAYOUT_DIR)/hold_buffers_$(HOLD_STAGE).log

hold-buffers: $(if $(filter final,$(HOLD_STAGE)),$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/$(HOLD_STAGE).odb) $(NETLIST)
	HOLD_STAGE=$(HOLD_STAGE) $(layout_run) scripts/hold_buffers.tcl > $(HOLD_LOG) 2>&1 || { grep '^HOLD' $(HOLD_LOG) || tail -20 $(HOLD_LOG); exit 1; }
	grep '^HOLD' $(HOLD_LOG)

hold-buffers-bad: $(LAYOUT_DIR)/final.def $(NETLIST)
	mkdir -p $(CHECKS_DIR)/netlist
	awk '!cut && /^  BUF/ {skip = 1; cut = 1} skip {if ($$0 == "  );") skip = 0; next} 1' $(NETLIST) > $(CHECKS_DIR)/netlist/$(notdir $(NETLIST))
	cp $(SYNTH_DIR)/cell_count.rpt $(CHECKS_DIR)/netlist/
	if HOLD_NETLIST=$(CHECKS_DIR)/netlist/$(notdir $(NETLIST)) $(layout_run) scripts/hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers_bad.log 2>&1; then \
	  grep '^HOLD' $(CHECKS_DIR)/hold_buffers_bad.log; echo "the hold buffer report passed a netlist without its first buffer"; exit 1; \
	fi
	grep '^HOLD FAIL .* cells, synthesis reported' $(CHECKS_DIR)/hold_buffers_bad.log

# Reduced copies of the final pictures for a run record: make run-pictures RUN=r07
RUN ?= latest

run-pictures: pictures
	convert $(LAYOUT_DIR)/final_layout.png -resize 600x -colors 128 runs/pictures/$(RUN)_final_layout.png
	convert $(LAYOUT_DIR)/final_congestion.png -resize 600x -colors 128 runs/pictures/$(RUN)_final_congestion.png
	convert $(LAYOUT_DIR)/final_layout.png -resize 300x -colors 64 runs/pictures/layout_small.png
	convert $(LAYOUT_DIR)/final_spares.png -resize 600x -colors 128 runs/pictures/$(RUN)_spares.png

pictures: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/final.def
	for stage in 3_place 4_cts final; do PICTURE_STAGE=$$stage $(picture_run) flow/picture.tcl > $(LAYOUT_DIR)/picture_$$stage.log 2>&1 || exit 1; done

# FLOORPLAN AND SCAN RULES
check-floorplan: $(LAYOUT_DIR)/4_cts.odb
	$(layout_run) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1 || { cat $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	@grep '^CHECK' $(LAYOUT_DIR)/check_floorplan.log

# The check must fail on a copy of the design with one stream-buffer bank
# mirrored and the first request data pin moved to the west edge, and fail on
# those two rules.
check-floorplan-bad: $(LAYOUT_DIR)/4_cts.odb
	awk '/fakeram7_64x256 \+ FIXED/ && !bank {sub(/\) N ;/, ") FN ;"); bank = 1} \
	     /^ *- pcie_rq_tdata\[0\] \+ NET/ {pin = 1} pin && /(PLACED|FIXED) \(/ {sub(/\( [0-9]+ /, "( 0 "); pin = 0} 1' \
	    $(LAYOUT_DIR)/4_cts.def > $(LAYOUT_DIR)/damaged.def
	if CHECK_DEF=$(LAYOUT_DIR)/damaged.def $(layout_run) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed the damaged design"; exit 1; \
	fi
	grep '^CHECK .*FAIL' $(LAYOUT_DIR)/check_floorplan_bad.log
	grep -q '^CHECK macro u_sbuf.* FAIL' $(LAYOUT_DIR)/check_floorplan_bad.log
	grep -q '^CHECK pin sides FAIL.*pcie_rq_tdata\[0\]' $(LAYOUT_DIR)/check_floorplan_bad.log

# The spares are counted again on the final layout, since every repair after
# the placement could have moved or removed one. The check must fail on a
# copy of it with one island taken out, on the spare count.
SPARE_REMOVED ?= 12

check-spares: $(LAYOUT_DIR)/final.def
	CHECK_DEF=$(LAYOUT_DIR)/final.def $(layout_run) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_spares.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/check_spares.log; exit 1; }
	@grep '^CHECK' $(LAYOUT_DIR)/check_spares.log

check-spares-bad: $(LAYOUT_DIR)/final.def
	awk -v prefix=spare_$(SPARE_REMOVED)_ '/^COMPONENTS / {components = 1} /^END COMPONENTS/ {components = 0} \
	     FNR == NR {removed += components && $$1 == "-" && index($$2, prefix) == 1; next} \
	     /^COMPONENTS / {sub(/[0-9]+/, $$2 - removed)} \
	     components && $$1 == "-" && index($$2, prefix) == 1 {next} \
	     {gsub("\\( " prefix "[a-z0-9_]+ [A-Za-z0-9]+ \\)", "")} 1' \
	    $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def > $(LAYOUT_DIR)/spares_removed.def
	if CHECK_DEF=$(LAYOUT_DIR)/spares_removed.def $(layout_run) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_spares_bad.log 2>&1; then \
	  echo "the floorplan check passed the layout without spare island $(SPARE_REMOVED)"; exit 1; \
	fi
	grep '^CHECK .*FAIL' $(LAYOUT_DIR)/check_spares_bad.log
	grep -q '^CHECK spares FAIL.*missing 1 $(SPARE_REMOVED)' $(LAYOUT_DIR)/check_spares_bad.log

# SCAN SHIFT SIMULATION
# The kit's cell models carry RVT names only, so copies renamed for the LVT
# and SLVT cells are made in the build folder. The functional clocks are
# parked low in one run and high in the other. The chains are those of the
# clock tree stage, stitched again by leaf.
SCAN_DIR := build/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/4_cts.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/4_cts_chains.rpt
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

scan-sim: $(LAYOUT_DIR)/4_cts.odb tests/cases/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v > $(SCAN_DIR)/cells_$$vt.v || exit 1; \
	done
	printf '%s\n' $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v $(wildcard rtl/models/fake*.sv) $(SCAN_NETLIST) \
	    tests/cases/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	for park in 0 1; do \
	  $(call netlist_simulation,$(SCAN_DIR)/files.f,scan_shift_tb,+chains=$(SCAN_CHAINS) +park=$$park) \
	      > $(SCAN_DIR)/shift_park$$park.log 2>&1 || { grep -v 'errors 0$$' $(SCAN_DIR)/shift_park$$park.log | tail -20; exit 1; }; \
	  grep '^SCAN shift' $(SCAN_DIR)/shift_park$$park.log || exit 1; \
	done

# EQUIVALENCE
# The netlist of the clock tree stage, the last of the CI flow, against the
# RTL.
equivalence: $(LAYOUT_DIR)/4_cts.odb
	$(call equivalence_run,$(LAYOUT_DIR)/4_cts.v,$(SYNTH_DIR)/stages)

# CONTINUOUS INTEGRATION
# The flow through the clock tree, the floorplan and scan rules, the chains,
# equivalence, and the early sign-off checks on the placed design.
flow-ci: cts check-floorplan check-floorplan-bad scan-sim equivalence early

early: $(LAYOUT_DIR)/3b_scan.odb
	signoff run signoff/dundalk_dma.toml -j $(THREADS) --early $(LAYOUT_DIR)/3b_scan.def --out build/signoff_early

ci:
	signoff run signoff/dundalk_dma.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff_ci
	$(MAKE) bench-streams
	$(MAKE) flow-ci

# SIGN-OFF
# The whole sign-off rebuilds what it reads first, then runs the command and
# the project's own checks on the routed layout.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=

signoff: final
	status=0; \
	signoff run signoff/dundalk_dma.toml -j 6 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks SCAN_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	exit $$status

model:
	$(MAKE) -C formal model

# HAND-OFF VIEWS
# GDS, netlists, SPEF, SDC and LEF, then the Liberty views, each with its check.
-include $(wildcard flow/handoff/*.mk)


handoff: handoff-layout handoff-timing

FORCE:

# OWN CHECKS
# The netlist checks take the routed netlist once it exists, else the placed
# and stitched one, and rebuild the stage that writes it. NETLIST already
# names the synthesis output, so another netlist is given as GATE_NETLIST.
CHECKS_DIR := build/checks
GATE_NETLIST ?= $(or $(wildcard $(LAYOUT_DIR)/final.v),$(LAYOUT_DIR)/3b_scan.v)
GATE_STAGE := $(if $(filter $(LAYOUT_DIR)/final.v,$(GATE_NETLIST)),$(LAYOUT_DIR)/final.def) \
              $(if $(filter $(LAYOUT_DIR)/3b_scan.v,$(GATE_NETLIST)),$(LAYOUT_DIR)/3b_scan.odb)
GATE_CELLS := $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) \
              $(CELL_MODELS)/empty.v $(wildcard rtl/models/fake*.sv)

.PHONY: run-pictures own-checks clock-report-bad xprop xprop-bad switch-sim switch-sim-bad slvt-share slvt-share-bad bench-streams

own-checks: xprop xprop-bad switch-sim switch-sim-bad slvt-share slvt-share-bad scan-sim clock-report clock-report-bad check-floorplan \
            check-spares check-spares-bad hold-buffers hold-buffers-bad bench-streams

# LVT and SLVT copies of the kit's RVT cell models, as for the scan simulation.
$(CHECKS_DIR)/cells_%.v:
	mkdir -p $(@D)
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g" $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v > $@

# FOUR-STATE RESET SIMULATION
# The check must fail when pcie_rst_n is never asserted.
XPROP_PARTS := tests/cases/clock_source.sv tests/cases/xprop_tb.sv

XPROP_RTL ?= rtl/files.f rtl/models.f

$(CHECKS_DIR)/xprop_rtl.f: $(XPROP_RTL) $(XPROP_PARTS)
	mkdir -p $(@D)
	{ cat $(XPROP_RTL); printf '%s\n' $(XPROP_PARTS); } > $@

xprop: $(CHECKS_DIR)/xprop_rtl.f $(GATE_STAGE) $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v
	$(call rtl_simulation,$(CHECKS_DIR)/xprop_rtl.f,xprop_tb,) > $(CHECKS_DIR)/xprop_rtl.log 2>&1 \
	    || { grep -i -e '^XPROP' -e 'error' $(CHECKS_DIR)/xprop_rtl.log | tail -20; exit 1; }
	grep -H '^XPROP PASS' $(CHECKS_DIR)/xprop_rtl.log
	test -f $(GATE_NETLIST) || { echo "no netlist at $(GATE_NETLIST)"; exit 1; }
	printf '%s\n' $(GATE_CELLS) $(GATE_NETLIST) $(XPROP_PARTS) > $(CHECKS_DIR)/xprop_netlist.f
	$(call netlist_simulation,$(CHECKS_DIR)/xprop_netlist.f,xprop_tb,) > $(CHECKS_DIR)/xprop_netlist.log 2>&1 \
	    || { grep -i -e '^XPROP' -e 'error' $(CHECKS_DIR)/xprop_netlist.log | tail -20; exit 1; }
	grep -H '^XPROP PASS' $(CHECKS_DIR)/xprop_netlist.log

xprop-bad: $(CHECKS_DIR)/xprop_rtl.f
	if $(call rtl_simulation,$(CHECKS_DIR)/xprop_rtl.f,xprop_tb,+skip_reset=pcie) > $(CHECKS_DIR)/xprop_bad.log 2>&1; then \
	  echo "the reset simulation passed with pcie_rst_n never asserted"; exit 1; \
	fi
	grep '^XPROP FAIL' $(CHECKS_DIR)/xprop_bad.log

# RATE SWITCH SIMULATION
# FULL to HALF to FULL on the netlist with zero-delay cells. The check must
# fail on a copy in which the Gen5 leg's request drives its AND2 directly,
# past both enable flops.
SWITCH_PARTS := tb/dundalk_ref_pkg.sv tb/dundalk_pcie_model.sv tb/dundalk_det_driver.sv tb/dundalk_apb_master.sv \
                tests/cases/clock_source.sv tests/cases/clock_phase_monitor.sv tests/cases/switch_tb.sv

switch-sim: $(GATE_STAGE) $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v
	test -f $(GATE_NETLIST) || { echo "no netlist at $(GATE_NETLIST)"; exit 1; }
	printf '%s\n' $(GATE_CELLS) $(GATE_NETLIST) $(SWITCH_PARTS) > $(CHECKS_DIR)/switch.f
	$(call netlist_simulation,$(CHECKS_DIR)/switch.f,switch_tb,) > $(CHECKS_DIR)/switch.log 2>&1 \
	    || { grep -i -e '^SWITCH' -e '^BENCH' -e 'error' $(CHECKS_DIR)/switch.log | tail -20; exit 1; }
	grep '^SWITCH' $(CHECKS_DIR)/switch.log
	grep -q '^SWITCH PASS' $(CHECKS_DIR)/switch.log

switch-sim-bad: $(GATE_STAGE) $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v
	awk 'FNR == 1 {pass++} /^ [A-Za-z]/ {cell = $$2} \
	     pass == 1 && cell ~ /^\\u_core_clk\.rise_a_q/ && match($$0, /\.D\([^)]*\)/) {request = substr($$0, RSTART + 3, RLENGTH - 4)} \
	     pass == 1 {next} \
	     cell == "\\u_core_clk.u_gate_a.u_cell" && sub(/\.B\([^)]*\)/, ".B(" request ")") {bypassed = 1} \
	     {print} END {exit !(request != "" && bypassed)}' $(GATE_NETLIST) $(GATE_NETLIST) > $(CHECKS_DIR)/bypassed_enable.v \
	    || { echo "no Gen5 enable chain of u_core_clk in $(GATE_NETLIST)"; exit 1; }
	printf '%s\n' $(GATE_CELLS) $(CHECKS_DIR)/bypassed_enable.v $(SWITCH_PARTS) > $(CHECKS_DIR)/switch_bad.f
	if $(call netlist_simulation,$(CHECKS_DIR)/switch_bad.f,switch_tb,) > $(CHECKS_DIR)/switch_bad.log 2>&1; then \
	  echo "the switch simulation passed with the Gen5 enable flops bypassed"; exit 1; \
	fi
	grep '^SWITCH core mux .* phase of' $(CHECKS_DIR)/switch_bad.log
	grep '^SWITCH FAIL' $(CHECKS_DIR)/switch_bad.log

# SLVT SHARE
# The check must fail on a small netlist with 3 SLVT cells in 8, which would
# pass if its taps, fillers and decaps were counted.
slvt-share: $(GATE_STAGE)
	tclsh scripts/slvt_share.tcl $(GATE_NETLIST)

slvt-share-bad:
	mkdir -p $(CHECKS_DIR)
	if tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.v > $(CHECKS_DIR)/slvt_bad.log; then \
	  cat $(CHECKS_DIR)/slvt_bad.log; echo "the SLVT check passed a netlist with 3 SLVT cells in 8"; exit 1; \
	fi
	grep '^SLVT share .* FAIL' $(CHECKS_DIR)/slvt_bad.log

# WIDER CONTEXT COUNTS
# The bench keeps the delivered NUM_STREAMS of 6, so its short run is repeated
# on copies of the top with every other legal count. At 9 to 12 the table
# window of the block builder holds three or two blocks.
BENCH_STREAMS ?= 7 8 9 10 11 12

bench-streams:
	status=0; \
	for n in $(BENCH_STREAMS); do \
	  dir=$(CHECKS_DIR)/streams_$$n; mkdir -p $$dir; \
	  grep -q 'parameter int NUM_STREAMS = 6' rtl/dundalk_dma.sv || { echo "no NUM_STREAMS default of 6 in rtl/dundalk_dma.sv"; exit 1; }; \
	  sed "s/parameter int NUM_STREAMS = 6/parameter int NUM_STREAMS = $$n/" rtl/dundalk_dma.sv > $$dir/dundalk_dma.sv; \
	  { grep -v '^rtl/dundalk_dma.sv$$' rtl/files.f; echo $$dir/dundalk_dma.sv; cat rtl/models.f tb/files.f; } > $$dir/bench.f; \
	  $(call rtl_simulation,$$dir/bench.f,dundalk_tb,+test=short +period_ns=1) > $$dir/short.log 2>&1; \
	  grep -H -e '^BENCH' $$dir/short.log; \
	  grep -q '^BENCH PASS' $$dir/short.log || status=1; \
	done; \
	exit $$status
