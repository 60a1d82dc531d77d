# RELEASE 1.2: IDLE FLUSH
# The ECO patches copies of the RTL and testbench, synthesizes the copy and
# edits release 1.1's routed database. Release 1.1's own files stay as they
# are, so the base layout rebuilds byte for byte.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout

.PHONY: eco eco-src eco-removed eco-picture

# PATCHED COPIES
# The RTL copy and the bench copy have sums of their own, so that a bench
# change does not synthesize the RTL again.
eco-src: $(ECO_SRC)/rtl.f $(ECO_SRC)/tb/files.f

$(ECO_DIR)/rtl.sum: FORCE
	$(call sums,eco/rtl.patch $(RTL) rtl/models.f $(wildcard rtl/models/*.sv),,)

$(ECO_DIR)/tb.sum: FORCE
	$(call sums,$(wildcard eco/tb.patch) $(wildcard tb/*),,)

$(ECO_SRC)/rtl.f: $(ECO_DIR)/rtl.sum
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) -i $(CURDIR)/eco/rtl.patch
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@

$(ECO_SRC)/tb/files.f: $(ECO_DIR)/tb.sum
	rm -rf $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r tb $(ECO_SRC)
	if [ -f eco/tb.patch ]; then patch -p1 -s -d $(ECO_SRC) -i $(CURDIR)/eco/tb.patch; fi

# SYNTHESIS OF THE PATCHED RTL
ECO_NETLIST := $(ECO_DIR)/synth/dundalk_dma.v

$(ECO_DIR)/synth.sum: FORCE $(ECO_SRC)/rtl.f
	$(call sums,$(ECO_DIR)/rtl.sum $(SDC) tools/synth.tcl,,NUM_STREAMS=$(NUM_STREAMS))

$(ECO_NETLIST): $(ECO_DIR)/synth.sum
	mkdir -p $(@D)
	SYNTH_FILE_LIST=$(ECO_SRC)/rtl.f SYNTH_DIR=$(@D) SYNTH_SDC=constraints/dundalk_dma_full.sdc \
	$(synthesis_run) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cell_count.rpt

# CONES
# The cells of the changed and new registers' fan-in cones that the base
# layout does not already carry.
ECO_CONES := $(ECO_DIR)/cones.tcl
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

$(ECO_CONES): $(ECO_NETLIST) $(LAYOUT_DIR)/final.def eco/cones.py
	python3 eco/cones.py $(LAYOUT_DIR)/final.v $(ECO_NETLIST) $@ $(CELL_LEFS) > $(ECO_DIR)/cones.log || { cat $(ECO_DIR)/cones.log; exit 1; }
	cat $(ECO_DIR)/cones.log

# DATABASE EDIT
$(ECO_LAYOUT)/eco_route.odb: $(ECO_CONES) eco/idle_flush.tcl $(LAYOUT_DIR)/final.def
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) BASE_LAYOUT_DIR=$(LAYOUT_DIR) ECO_CONES=$(ECO_CONES) \
	$(layout_run) eco/idle_flush.tcl > $(ECO_LAYOUT)/eco_route.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_route.log; exit 1; }
	$(layout_log_check) $(ECO_LAYOUT)/eco_route.log

# HOLD REPAIR AND FINAL DATABASE
# One mode a run: SHIFT, then FULL, then HALF, which writes the final
# database.
define eco_repair
$(ECO_LAYOUT)/$(3).odb: $(ECO_LAYOUT)/$(2).odb eco/repair.tcl
	ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) LAYOUT_DIR=$(ECO_LAYOUT) \
	$$(layout_run) eco/repair.tcl > $(ECO_LAYOUT)/$(3)_repair.log 2>&1 || { tail -20 $(ECO_LAYOUT)/$(3)_repair.log; exit 1; }
	$$(layout_log_check) $(ECO_LAYOUT)/$(3)_repair.log
	grep '^ECO' $(ECO_LAYOUT)/$(3)_repair.log
endef

$(eval $(call eco_repair,SHIFT,eco_route,eco_shift))
$(eval $(call eco_repair,FULL,eco_shift,eco_full))
$(eval $(call eco_repair,HALF,eco_full,final))

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.odb

# GDS
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/gds.py
	LAYOUT_DIR=$(ECO_LAYOUT) klayout -zz -r flow/gds.py > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

eco: $(ECO_LAYOUT)/final.gds $(ECO_SRC)/tb/files.f

# The dead gates that the ECO removes, for the frozen comparison's exceptions
# in its sign-off configuration.
eco-removed: $(ECO_LAYOUT)/eco_route.odb
	@awk '$$1 == "removed" {print $$2}' $(ECO_LAYOUT)/eco_cells.rpt | sort | \
	    awk '{printf "%s\"%s\"", (n++ % 8 ? ", " : (n > 1 ? ",\n    " : "    ")), $$1} END {print ""}'

# OWN CHECKS ON THE ECO'S LAYOUT
# The project's checks, run on the ECO's final database and netlist, in
# folders of their own. The failing cases of the clock report stay on the
# base tree stage, since they damage a tree that the ECO does not rebuild.
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CHECK_ARGS := CHECKS_DIR=$(ECO_CHECKS) GATE_NETLIST=$(ECO_LAYOUT)/final.v XPROP_RTL="$(ECO_SRC)/rtl.f rtl/models.f"

.PHONY: eco-checks eco-clock-report eco-check-floorplan eco-scan-sim eco-bench-1.1 eco-bench-1.1-bad

eco-checks: $(ECO_LAYOUT)/final.def $(ECO_SRC)/rtl.f
	status=0; \
	for target in xprop xprop-bad switch-sim switch-sim-bad slvt-share slvt-share-bad; do \
	  $(MAKE) $$target $(ECO_CHECK_ARGS) || status=1; \
	done; \
	$(MAKE) eco-scan-sim || status=1; \
	$(MAKE) eco-clock-report || status=1; \
	$(MAKE) clock-report-bad || status=1; \
	$(MAKE) eco-check-floorplan || status=1; \
	$(MAKE) eco-bench-1.1 eco-bench-1.1-bad || status=1; \
	exit $$status

eco-scan-sim: $(ECO_LAYOUT)/final.def
	$(MAKE) scan-sim SCAN_DIR=$(ECO_DIR)/scan SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(ECO_LAYOUT)/final_chains.rpt

eco-clock-report: $(ECO_LAYOUT)/final.def
	@status=0; for mode in $(MODES); do \
	  CLOCK_STAGE=final CLOCK_MODE=$$mode LAYOUT_DIR=$(ECO_LAYOUT) $(layout_run) scripts/clock_report.tcl \
	      > $(ECO_LAYOUT)/clock_$$mode.log 2>&1 || status=1; \
	  grep '^CLOCK' $(ECO_LAYOUT)/clock_$$mode.log || status=1; \
	done; exit $$status

eco-check-floorplan: $(ECO_LAYOUT)/final.def
	CHECK_STAGE=final LAYOUT_DIR=$(ECO_LAYOUT) $(layout_run) scripts/check_floorplan.tcl > $(ECO_LAYOUT)/check_floorplan.log 2>&1 \
	    || { cat $(ECO_LAYOUT)/check_floorplan.log; exit 1; }
	@grep '^CHECK' $(ECO_LAYOUT)/check_floorplan.log

# RELEASE 1.1 BENCH ON THE CHANGED DESIGN
# Every run of the unpatched bench, on the patched RTL and on the ECO's
# routed netlist with zero-delay cells. With IDLE_FLUSH at its reset value
# the change must not show. The check must fail on a copy of the patched RTL
# that puts IDLE_FLUSH at 0x024, an address that the bench probes as
# unmapped.
BENCH_FILES := $(shell sed -n '/"bench"/,/]/s/^ *"\(tb\/[^"]*\)".*/\1/p' design.json)
BENCH_RUNS := $(shell sed -n '/"plusargs"/,/]/s/^ *"+test=\([a-z_]*\)".*/\1/p' design.json)
ECO_BENCH := $(ECO_DIR)/bench_1.1

eco-bench-1.1: $(ECO_LAYOUT)/final.def $(ECO_SRC)/rtl.f $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v
	mkdir -p $(ECO_BENCH)
	{ cat $(ECO_SRC)/rtl.f rtl/models.f; printf '%s\n' $(BENCH_FILES); } > $(ECO_BENCH)/rtl.f
	printf '%s\n' $(GATE_CELLS) $(ECO_LAYOUT)/final.v $(BENCH_FILES) > $(ECO_BENCH)/netlist.f
	@status=0; for view in rtl netlist; do for run in $(BENCH_RUNS); do \
	  if [ $$view = rtl ]; then \
	    $(call rtl_simulation,$(ECO_BENCH)/rtl.f,dundalk_tb,+test=$$run) > $(ECO_BENCH)/$${view}_$$run.log 2>&1; \
	  else \
	    $(call netlist_simulation,$(ECO_BENCH)/netlist.f,dundalk_tb,+test=$$run) > $(ECO_BENCH)/$${view}_$$run.log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ] && tail -1 $(ECO_BENCH)/$${view}_$$run.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(ECO_BENCH)/$${view}_$$run.log; then \
	    echo "BENCH 1.1 $$view $$run PASS"; \
	  else \
	    echo "BENCH 1.1 $$view $$run FAIL"; grep -m3 -e 'BENCH FAIL' -e 'rror' $(ECO_BENCH)/$${view}_$$run.log; status=1; \
	  fi; \
	done; done; exit $$status

eco-bench-1.1-bad: $(ECO_SRC)/rtl.f
	mkdir -p $(ECO_BENCH)/moved
	sed "s/REG_IDLE_FLUSH = 12'h028/REG_IDLE_FLUSH = 12'h024/" $(ECO_SRC)/rtl/dundalk_pkg.sv > $(ECO_BENCH)/moved/dundalk_pkg.sv
	cmp -s $(ECO_SRC)/rtl/dundalk_pkg.sv $(ECO_BENCH)/moved/dundalk_pkg.sv && { echo "no IDLE_FLUSH offset to move"; exit 1; } || true
	{ sed 's|^$(ECO_SRC)/rtl/dundalk_pkg.sv$$|$(ECO_BENCH)/moved/dundalk_pkg.sv|' $(ECO_SRC)/rtl.f; cat rtl/models.f; printf '%s\n' $(BENCH_FILES); } \
	    > $(ECO_BENCH)/moved.f
	if $(call rtl_simulation,$(ECO_BENCH)/moved.f,dundalk_tb,+test=regs) > $(ECO_BENCH)/moved_regs.log 2>&1 \
	    && tail -1 $(ECO_BENCH)/moved_regs.log | grep -q '^BENCH PASS'; then \
	  echo "the release 1.1 bench passed with IDLE_FLUSH at 0x024"; exit 1; \
	fi
	grep -m1 'BENCH FAIL' $(ECO_BENCH)/moved_regs.log

# HAND-OFF VIEWS OF RELEASE 1.2
# The views and their checks as for release 1.1, from the ECO's layout. The
# LEF's pins must equal release 1.1's, and the comparison must fail on a
# copy with one pin moved.
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_SIGNOFF ?= build/signoff/dundalk_dma_eco
lef_pins = sed -n '/^ *PIN /,/^ *END /p' $(1)

.PHONY: eco-handoff eco-lef-pins

eco-handoff: $(ECO_LAYOUT)/final.gds
	$(MAKE) handoff HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_SIGNOFF=$(ECO_SIGNOFF)
	$(MAKE) eco-lef-pins

eco-lef-pins: $(ECO_HANDOFF)/dundalk_dma.lef
	$(MAKE) build/handoff/dundalk_dma.lef
	mkdir -p $(ECO_HANDOFF)/work
	$(call lef_pins,build/handoff/dundalk_dma.lef) > $(ECO_HANDOFF)/work/pins_1.1.txt
	$(call lef_pins,$<) > $(ECO_HANDOFF)/work/pins_1.2.txt
	test -s $(ECO_HANDOFF)/work/pins_1.1.txt
	cmp $(ECO_HANDOFF)/work/pins_1.1.txt $(ECO_HANDOFF)/work/pins_1.2.txt
	@echo "LEF pins of release 1.2 equal release 1.1's: $$(grep -c '^ *PIN ' $(ECO_HANDOFF)/work/pins_1.2.txt) pins"
	awk '$$1 == "PIN" {pin = $$2} pin == "pcie_rq_tdata[0]" && $$1 == "RECT" && !moved {$$3 += 1.08; $$5 += 1.08; moved = 1} 1' $< \
	    | $(call lef_pins,-) > $(ECO_HANDOFF)/work/pins_moved.txt
	if cmp -s $(ECO_HANDOFF)/work/pins_1.1.txt $(ECO_HANDOFF)/work/pins_moved.txt; then \
	  echo "the LEF pin comparison passed a moved pin"; exit 1; \
	fi

# PICTURE
# The final layout, and the same with the ECO's cells marked, reduced for a
# run record: make eco-picture RUN=r10
eco-picture: $(ECO_LAYOUT)/final.def
	LAYOUT_DIR=$(ECO_LAYOUT) $(picture_run) eco/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1 || { tail -20 $(ECO_LAYOUT)/picture.log; exit 1; }
	PICTURE_STAGE=final LAYOUT_DIR=$(ECO_LAYOUT) $(picture_run) flow/picture.tcl > $(ECO_LAYOUT)/picture_final.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/picture_final.log; exit 1; }
	convert $(ECO_LAYOUT)/final_eco_cells.png -resize 600x -colors 128 runs/pictures/$(RUN)_eco_cells.png
	convert $(ECO_LAYOUT)/final_layout.png -resize 600x -colors 128 runs/pictures/$(RUN)_final_layout.png
	convert $(ECO_LAYOUT)/final_layout.png -resize 300x -colors 64 runs/pictures/layout_small.png
