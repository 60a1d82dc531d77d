# HAND-OFF VIEWS OF THE LAYOUT
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_SIGNOFF ?= build/signoff/dundalk_dma
HANDOFF_WORK := $(HANDOFF_DIR)/work

# The layout tool's extraction read about 16% more wire capacitance than
# sign-off's, and its timer put slack up to 3.7 ps from sign-off's even with
# the block's own SDC. The parasitics, the SDC's reference pins and the SDC
# check therefore run in OpenROAD and OpenSTA, as sign-off does.
handoff_openroad = openroad -no_splash -threads $(THREADS) -exit
handoff_sta = sta -no_splash -threads $(THREADS) -exit

handoff_lower = $(shell echo $(1) | tr A-Z a-z)
handoff_upper = $(shell echo $(1) | tr a-z A-Z)
handoff_env = LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_SDC := $(foreach mode,$(MODES),$(HANDOFF_DIR)/dundalk_dma_$(call handoff_lower,$(mode)).sdc)
HANDOFF_SPEF := $(HANDOFF_DIR)/dundalk_dma_slow.spef $(HANDOFF_DIR)/dundalk_dma_fast.spef
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/dundalk_dma.gds $(HANDOFF_DIR)/dundalk_dma.v $(HANDOFF_DIR)/dundalk_dma_pg.v \
                        $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/dundalk_dma.lef
HANDOFF_SEQUENTIAL := $(foreach vt,LVT SLVT,$(foreach process,SS FF,$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))
HANDOFF_TIMING_LOGS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(HANDOFF_WORK)/timing_$(mode)_$(corner).log))

.PHONY: handoff-layout handoff-netlist-check handoff-netlist-check-bad handoff-sdc-check handoff-sdc-check-bad \
        handoff-lef-check handoff-lef-check-bad handoff-lef-pins

handoff-layout: $(HANDOFF_LAYOUT_VIEWS) handoff-netlist-check handoff-netlist-check-bad handoff-sdc-check \
                handoff-sdc-check-bad handoff-lef-check handoff-lef-check-bad handoff-lef-pins

# GDS
$(HANDOFF_DIR)/dundalk_dma.gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

# NETLISTS AND ABSTRACT
$(HANDOFF_DIR)/dundalk_dma.v $(HANDOFF_DIR)/dundalk_dma_pg.v $(HANDOFF_DIR)/dundalk_dma.lef &: \
    $(HANDOFF_LAYOUT)/final.def flow/setup.tcl flow/dundalk_dma.cfg.tcl flow/handoff/layout_views.tcl
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) $(layout_run) flow/handoff/layout_views.tcl > $(HANDOFF_WORK)/layout_views.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/layout_views.log; exit 1; }

# PARASITICS
$(HANDOFF_SPEF) &: $(HANDOFF_LAYOUT)/final.def flow/handoff/parasitics.tcl
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) $(handoff_openroad) flow/handoff/parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }

# CONSTRAINTS
# The copy of the sequential Liberty that SHIFT is timed with, without the
# condition on the clock gates' falling arc (flow/handoff/liberty_files.tcl).
$(HANDOFF_WORK)/liberty/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '!(previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) {print} {previous = $$0}' $< > $@

$(HANDOFF_DIR)/dundalk_dma_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_SEQUENTIAL) $(SDC) flow/dundalk_dma.cfg.tcl \
    flow/handoff/liberty_files.tcl flow/handoff/mode_constraints.tcl
	$(handoff_env) HANDOFF_MODE=$(call handoff_upper,$*) $(handoff_openroad) flow/handoff/mode_constraints.tcl \
	    > $(HANDOFF_WORK)/constraints_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1; }

# SUPPLY NETLIST CHECK
# The check must fail on a copy in which the first cell's VSS pin is tied
# to VDD.
handoff-netlist-check: $(HANDOFF_DIR)/dundalk_dma_pg.v
	python3 flow/handoff/check_supply_netlist.py $< $(HANDOFF_LAYOUT)/final.def

handoff-netlist-check-bad: $(HANDOFF_DIR)/dundalk_dma_pg.v
	mkdir -p $(HANDOFF_WORK)/bad
	sed '0,/\.VSS(VSS)/s//.VSS(VDD)/' $< > $(HANDOFF_WORK)/bad/dundalk_dma_pg.v
	if python3 flow/handoff/check_supply_netlist.py $(HANDOFF_WORK)/bad/dundalk_dma_pg.v $(HANDOFF_LAYOUT)/final.def \
	    > $(HANDOFF_WORK)/bad/supply.log; then \
	  echo "the supply check passed a cell with VSS tied to VDD"; exit 1; \
	fi
	grep '^SUPPLY FAIL' $(HANDOFF_WORK)/bad/supply.log

# SDC CHECK
# Each mode and corner in a timer run of its own, with the hand-off netlist,
# SPEF and SDC alone, against the figures of the sign-off run in
# HANDOFF_SIGNOFF.
$(HANDOFF_WORK)/timing_%.log: $(HANDOFF_DIR)/dundalk_dma.v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SEQUENTIAL) \
    flow/handoff/liberty_files.tcl flow/handoff/sdc_check.tcl
	$(handoff_env) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(handoff_sta) flow/handoff/sdc_check.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

handoff-sdc-check: $(HANDOFF_TIMING_LOGS)
	python3 flow/handoff/compare_slack.py --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_LAYOUT)/final.def $(addprefix --sdc ,$(HANDOFF_SDC)) $(HANDOFF_TIMING_LOGS)

# The check must fail on a copy of the FULL SDC whose core clock budgets are
# 20 ps tighter, so that inputs arrive 20 ps later and outputs are due 20 ps
# earlier, and which sources sign-off's sdc.tcl at its end. The worst setup
# path of FULL passes an east port and loses 20 ps at both corners. The
# budgets are tightened rather than moved, because a later origin gives the
# outputs 20 ps, and an east output can hold the worst slack once the east
# budgets count from the clock pin.
$(HANDOFF_WORK)/bad/dundalk_dma_full.sdc: $(HANDOFF_DIR)/dundalk_dma_full.sdc
	mkdir -p $(@D)
	awk '/get_clocks \{pcie_gen5_clk\}/ && / -max / && ($$1 == "set_input_delay" || $$1 == "set_output_delay") {$$2 += 20} 1' $< > $@
	echo "source /opt/signoff/sdc.tcl" >> $@

$(HANDOFF_WORK)/bad/timing_FULL_%.log: $(HANDOFF_WORK)/bad/dundalk_dma_full.sdc $(HANDOFF_DIR)/dundalk_dma.v $(HANDOFF_SPEF) \
    flow/handoff/liberty_files.tcl flow/handoff/sdc_check.tcl
	$(handoff_env) HANDOFF_SDC=$< HANDOFF_MODE=FULL HANDOFF_CORNER=$* \
	    $(handoff_sta) flow/handoff/sdc_check.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

handoff-sdc-check-bad: $(HANDOFF_WORK)/bad/timing_FULL_slow.log $(HANDOFF_WORK)/bad/timing_FULL_fast.log
	if python3 flow/handoff/compare_slack.py --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_LAYOUT)/final.def --sdc $(HANDOFF_WORK)/bad/dundalk_dma_full.sdc $^ \
	    > $(HANDOFF_WORK)/bad/sdc.log; then \
	  cat $(HANDOFF_WORK)/bad/sdc.log; echo "the SDC check passed core clock budgets 20 ps tighter"; exit 1; \
	fi
	grep '^SDC .* FAIL' $(HANDOFF_WORK)/bad/sdc.log
	grep -q '^SDC FULL slow setup FAIL' $(HANDOFF_WORK)/bad/sdc.log
	grep -q '^SDC FULL fast setup FAIL' $(HANDOFF_WORK)/bad/sdc.log
	grep -q '^SDC .*dundalk_dma_full.sdc:[0-9]* FAIL: sources another file' $(HANDOFF_WORK)/bad/sdc.log

# LEF CHECK
# The check must fail on a copy with one east pin moved along its edge and
# one west pin on the wrong layer, and name both.
handoff-lef-check: $(HANDOFF_DIR)/dundalk_dma.lef
	python3 flow/handoff/compare_lef.py $< $(HANDOFF_LAYOUT)/final.def

handoff-lef-check-bad: $(HANDOFF_DIR)/dundalk_dma.lef
	mkdir -p $(HANDOFF_WORK)/bad
	awk '$$1 == "PIN" {pin = $$2} pin == "pcie_rq_tdata[0]" && $$1 == "RECT" {$$3 += 1.08; $$5 += 1.08} \
	     pin == "det_tdata[0]" && $$1 == "LAYER" {$$2 = "M4"} 1' $< > $(HANDOFF_WORK)/bad/dundalk_dma.lef
	if python3 flow/handoff/compare_lef.py $(HANDOFF_WORK)/bad/dundalk_dma.lef $(HANDOFF_LAYOUT)/final.def \
	    > $(HANDOFF_WORK)/bad/lef.log; then \
	  echo "the LEF check passed a moved pin and a pin on the wrong layer"; exit 1; \
	fi
	grep '^LEF .* FAIL' $(HANDOFF_WORK)/bad/lef.log
	grep -q '^LEF pin pcie_rq_tdata\[0\] FAIL' $(HANDOFF_WORK)/bad/lef.log
	grep -q '^LEF pin det_tdata\[0\] FAIL' $(HANDOFF_WORK)/bad/lef.log

# LEF PINS AGAINST RELEASE 1.2
# The top's abstract must not change: every PIN block of the LEF, up to its
# port's END, equals release 1.2's. flow/handoff/release_1.2_pins.txt holds
# those blocks under a comment line, taken by lef_pins from the LEF that make eco-handoff wrote
# from release 1.2's layout (commit 9f54626). The comparison must fail on a
# copy with one pin moved.
lef_pins = sed -n '/^ *PIN /,/^ *END /p' $(1)

handoff-lef-pins: $(HANDOFF_DIR)/dundalk_dma.lef flow/handoff/release_1.2_pins.txt
	mkdir -p $(HANDOFF_WORK)/bad
	$(call lef_pins,$<) > $(HANDOFF_WORK)/pins.txt
	grep -v '^#' flow/handoff/release_1.2_pins.txt > $(HANDOFF_WORK)/pins_1.2.txt
	test -s $(HANDOFF_WORK)/pins_1.2.txt
	cmp $(HANDOFF_WORK)/pins_1.2.txt $(HANDOFF_WORK)/pins.txt
	@echo "LEF pins equal release 1.2's: $$(grep -c '^ *PIN ' $(HANDOFF_WORK)/pins.txt) pin blocks"
	awk '$$1 == "PIN" {pin = $$2} pin == "pcie_rq_tdata[0]" && $$1 == "RECT" && !moved {$$3 += 1.08; $$5 += 1.08; moved = 1} 1' $< \
	    | $(call lef_pins,-) > $(HANDOFF_WORK)/bad/pins_moved.txt
	if cmp -s $(HANDOFF_WORK)/pins_1.2.txt $(HANDOFF_WORK)/bad/pins_moved.txt; then \
	  echo "the LEF pin comparison passed a moved pin"; exit 1; \
	fi
