HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)

VIEW_DIR := $(HANDOFF_DIR)/timing
VIEW_CHECK_DIR := $(VIEW_DIR)/check
VIEW_NAMES := full_slow full_fast half_slow half_fast shift_slow shift_fast
VIEWS := $(VIEW_NAMES:%=$(HANDOFF_DIR)/dundalk_dma_%.lib)
VIEW_SCRIPTS := flow/handoff/corner.tcl flow/handoff/liberty_files.tcl flow/handoff/timing_views.tcl flow/handoff/port_registers.tcl
VIEW_CHECK_SCRIPTS := flow/handoff/corner.tcl flow/handoff/liberty_files.tcl flow/handoff/port_timing.tcl flow/handoff/port_registers.tcl flow/handoff/compare_views.py

# Mode and corner of a view name such as full_slow.
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff-timing liberty-check liberty-check-bad east-arc-check east-arc-check-bad

handoff-timing: $(VIEWS) liberty-check liberty-check-bad east-arc-check east-arc-check-bad

# CONSTRAINTS WITHOUT DRIVERS
# OpenSTA's timing model counts the clock port's driving cell into every arc,
# about 25 ps, and the top adds its own driver. The views are therefore
# written from copies without set_driving_cell, and the check's flat runs
# read the same copies, so that both sides see ideal transitions at the
# ports. The copies keep their names, because each mode sources the common
# file beside it.
$(VIEW_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

VIEW_SDC := $(VIEW_DIR)/constraints/dundalk_dma_common.sdc

# Each view and its flat run read the SPEF of their corner and the
# constraints of their mode.
$(foreach name,$(VIEW_NAMES),$(eval $(HANDOFF_DIR)/dundalk_dma_$(name).lib $(VIEW_CHECK_DIR)/flat_$(name).log: \
    $(HANDOFF_DIR)/dundalk_dma_$(call view_corner,$(name)).spef $(VIEW_DIR)/constraints/dundalk_dma_$(call view_mode,$(name)).sdc))

# LIBERTY VIEWS
# final.odb is written together with final.def, which has the rule. The model
# as the timer writes it stays beside the views, and the view is that model
# with the clock pins' tree paths taken to the port registers.
$(HANDOFF_DIR)/dundalk_dma_%.lib $(VIEW_DIR)/model_%.lib: $(HANDOFF_LAYOUT)/final.def $(VIEW_SDC) $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$(call view_corner,$*) VIEW_LAYOUT=$(HANDOFF_LAYOUT)/final.odb \
	VIEW_SPEF=$(HANDOFF_DIR)/dundalk_dma_$(call view_corner,$*).spef \
	VIEW_SDC=$(VIEW_DIR)/constraints/dundalk_dma_$(call view_mode,$*).sdc VIEW_MODEL=$(VIEW_DIR)/model_$*.lib \
	VIEW_LIB=$(HANDOFF_DIR)/dundalk_dma_$*.lib \
	    $(layout_run) flow/handoff/timing_views.tcl > $(VIEW_DIR)/view_$*.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/view_$*.log; exit 1; }
	$(layout_log_check) $(VIEW_DIR)/view_$*.log

# LIBERTY CHECK
# Each view is timed as the one instance of a small top, under the port
# constraints of flat timing of the routed netlist with the same SPEF, mode
# and corner. A budget that counts from a register inside the block goes to
# the top as a plain delay with the flat run's arrival at that register, and
# one that counts from the clock pin goes unchanged. Inputs are compared by
# slack, outputs by arrival, since flat timing credits clock reconvergence
# between the launching register and the reference, which no view can know.
# The clock pins' tree paths are read from the view itself and compared with
# the flat run's clock arrival at the port registers.
$(VIEW_CHECK_DIR)/groups.tcl: rtl/dundalk_dma.sv flow/handoff/compare_views.py
	mkdir -p $(@D)
	python3 flow/handoff/compare_views.py ports $< $@ $(VIEW_CHECK_DIR)/top.v

$(VIEW_CHECK_DIR)/flat_%.log: $(HANDOFF_DIR)/dundalk_dma.v $(VIEW_SDC) $(VIEW_CHECK_DIR)/groups.tcl $(VIEW_CHECK_SCRIPTS)
	CHECK_ROLE=flat VIEW_CORNER=$(call view_corner,$*) CHECK_NETLIST=$(HANDOFF_DIR)/dundalk_dma.v \
	CHECK_SPEF=$(HANDOFF_DIR)/dundalk_dma_$(call view_corner,$*).spef \
	CHECK_SDC=$(VIEW_DIR)/constraints/dundalk_dma_$(call view_mode,$*).sdc \
	CHECK_PORT_SDC=$(VIEW_CHECK_DIR)/flat_$*.sdc CHECK_GROUPS=$(VIEW_CHECK_DIR)/groups.tcl \
	    $(layout_run) flow/handoff/port_timing.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	$(layout_log_check) $@.new
	mv $@.new $@

.SECONDARY: $(VIEW_NAMES:%=$(VIEW_CHECK_DIR)/top_%.sdc)

$(VIEW_CHECK_DIR)/top_%.sdc: $(VIEW_CHECK_DIR)/flat_%.log
	python3 flow/handoff/compare_views.py constraints $(VIEW_CHECK_DIR)/flat_$*.sdc $< $@

$(VIEW_CHECK_DIR)/view_%.log: $(HANDOFF_DIR)/dundalk_dma_%.lib $(VIEW_CHECK_DIR)/top_%.sdc $(VIEW_CHECK_DIR)/groups.tcl $(VIEW_CHECK_SCRIPTS)
	CHECK_ROLE=top CHECK_VIEW=$< CHECK_TOP=$(VIEW_CHECK_DIR)/top.v CHECK_PORT_SDC=$(VIEW_CHECK_DIR)/top_$*.sdc \
	CHECK_GROUPS=$(VIEW_CHECK_DIR)/groups.tcl \
	    $(layout_run) flow/handoff/port_timing.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	$(layout_log_check) $@.new
	mv $@.new $@

liberty-check: $(VIEW_NAMES:%=$(VIEW_CHECK_DIR)/flat_%.log) $(VIEW_NAMES:%=$(VIEW_CHECK_DIR)/view_%.log)
	python3 flow/handoff/compare_views.py table \
	    $(foreach name,$(VIEW_NAMES),--view $(name) $(VIEW_CHECK_DIR)/flat_$(name).log $(VIEW_CHECK_DIR)/view_$(name).log $(HANDOFF_DIR)/dundalk_dma_$(name).lib) \
	    > $(VIEW_CHECK_DIR)/liberty_check.rpt; status=$$?; cat $(VIEW_CHECK_DIR)/liberty_check.rpt; exit $$status

# The check must fail on two fast FULL views: one written from a SPEF cut
# after its first net, so that nearly every cell drives no wire, and the
# model before its clock pins are rewritten, whose port arcs are the view's.
VIEW_BAD_DIR := $(VIEW_CHECK_DIR)/bad

liberty-check-bad: $(VIEW_CHECK_DIR)/flat_full_fast.log $(VIEW_CHECK_DIR)/top_full_fast.sdc $(VIEW_SDC) \
                   $(VIEW_DIR)/constraints/dundalk_dma_full.sdc $(HANDOFF_DIR)/dundalk_dma_fast.spef $(VIEW_SCRIPTS) \
                   $(VIEW_DIR)/model_full_fast.lib $(VIEW_CHECK_DIR)/view_full_fast.log
	mkdir -p $(VIEW_BAD_DIR)
	awk '/^\*D_NET/ && ++nets > 1 {exit} {print}' $(HANDOFF_DIR)/dundalk_dma_fast.spef > $(VIEW_BAD_DIR)/unannotated.spef
	VIEW_CORNER=fast VIEW_LAYOUT=$(HANDOFF_LAYOUT)/final.odb VIEW_SPEF=$(VIEW_BAD_DIR)/unannotated.spef \
	VIEW_SDC=$(VIEW_DIR)/constraints/dundalk_dma_full.sdc VIEW_MODEL=$(VIEW_BAD_DIR)/model_full_fast.lib \
	VIEW_LIB=$(VIEW_BAD_DIR)/dundalk_dma_full_fast.lib \
	    $(layout_run) flow/handoff/timing_views.tcl > $(VIEW_BAD_DIR)/view_writer.log 2>&1 \
	    || { tail -20 $(VIEW_BAD_DIR)/view_writer.log; exit 1; }
	CHECK_ROLE=top CHECK_VIEW=$(VIEW_BAD_DIR)/dundalk_dma_full_fast.lib CHECK_TOP=$(VIEW_CHECK_DIR)/top.v \
	CHECK_PORT_SDC=$(VIEW_CHECK_DIR)/top_full_fast.sdc CHECK_GROUPS=$(VIEW_CHECK_DIR)/groups.tcl \
	    $(layout_run) flow/handoff/port_timing.tcl > $(VIEW_BAD_DIR)/view_full_fast.log 2>&1 \
	    || { tail -20 $(VIEW_BAD_DIR)/view_full_fast.log; exit 1; }
	if python3 flow/handoff/compare_views.py table --view full_fast $(VIEW_CHECK_DIR)/flat_full_fast.log \
	    $(VIEW_BAD_DIR)/view_full_fast.log $(VIEW_BAD_DIR)/dundalk_dma_full_fast.lib > $(VIEW_BAD_DIR)/liberty_check.rpt; then \
	  echo "the Liberty check passed a view written from a SPEF of one net"; exit 1; \
	fi
	grep '^full_fast .*FAIL' $(VIEW_BAD_DIR)/liberty_check.rpt
	grep '^LIBERTY CHECK FAIL' $(VIEW_BAD_DIR)/liberty_check.rpt
	if python3 flow/handoff/compare_views.py table --view full_fast $(VIEW_CHECK_DIR)/flat_full_fast.log \
	    $(VIEW_CHECK_DIR)/view_full_fast.log $(VIEW_DIR)/model_full_fast.lib > $(VIEW_BAD_DIR)/model_check.rpt; then \
	  echo "the Liberty check passed a view whose clock pins span all registers"; exit 1; \
	fi
	grep '^full_fast .*FAIL' $(VIEW_BAD_DIR)/model_check.rpt
	grep '^LIBERTY CHECK FAIL' $(VIEW_BAD_DIR)/model_check.rpt

# EAST ARC CHECK
# The east port is timed from the core clock pins in FULL and HALF. The
# slow views' clock-to-output arcs are held to the output valid time after
# the clock edge, and no east input may need hold from the clock pin. Inputs
# that the sign-off configuration names as unread have no arcs.
EAST_ARC_INPUTS := rtl/dundalk_dma.sv signoff/dundalk_dma.toml $(VIEW_SDC) flow/handoff/check_east_arcs.py flow/handoff/compare_views.py
east_arc_check = python3 flow/handoff/check_east_arcs.py --rtl rtl/dundalk_dma.sv --signoff signoff/dundalk_dma.toml --sdc $(VIEW_SDC)

east-arc-check: $(VIEWS) $(EAST_ARC_INPUTS)
	mkdir -p $(VIEW_CHECK_DIR)
	$(east_arc_check) $(foreach name,$(VIEW_NAMES),--view $(name) $(HANDOFF_DIR)/dundalk_dma_$(name).lib) \
	    > $(VIEW_CHECK_DIR)/east_arcs.rpt; status=$$?; cat $(VIEW_CHECK_DIR)/east_arcs.rpt; exit $$status

# The check must fail on copies of the two FULL views, one with the
# clock-to-output tables of pcie_rq_tvalid 400 ps later in the slow view, and
# one with the hold tables of pcie_rq_tready 400 ps higher in the fast view.
# Each copy must differ from its view, and the check must name both ports.
view_raise = awk -v port=$(1) -v kind=$(2) -v clock=pcie_gen5_clk -v add=400 ' \
    /^ *pin\("/ {split($$0, quoted, "\""); pin = quoted[2]; related = ""; type = ""} \
    /^ *timing\(\)/ {related = ""; type = ""; table = 0} \
    /^ *related_pin :/ {split($$0, quoted, "\""); related = quoted[2]} \
    /^ *timing_type :/ {type = $$3; sub(/;$$/, "", type)} \
    /^ *[a-z_]+\(/ && !/^ *values\(/ {table = $$0 ~ /^ *(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/} \
    pin == port && related == clock && type == kind && table && /^ *(values\()?"/ { \
        rest = $$0; line = ""; \
        while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
            line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + add); \
            rest = substr(rest, RSTART + RLENGTH) \
        } \
        $$0 = line rest; raised++ \
    } \
    {print} END {exit !raised}'

east-arc-check-bad: $(HANDOFF_DIR)/dundalk_dma_full_slow.lib $(HANDOFF_DIR)/dundalk_dma_full_fast.lib $(EAST_ARC_INPUTS)
	mkdir -p $(VIEW_BAD_DIR)
	$(call view_raise,pcie_rq_tvalid,rising_edge) $(HANDOFF_DIR)/dundalk_dma_full_slow.lib > $(VIEW_BAD_DIR)/late_full_slow.lib \
	    || { echo "no clock-to-output table of pcie_rq_tvalid in the full_slow view"; exit 1; }
	$(call view_raise,pcie_rq_tready,hold_rising) $(HANDOFF_DIR)/dundalk_dma_full_fast.lib > $(VIEW_BAD_DIR)/hold_full_fast.lib \
	    || { echo "no hold table of pcie_rq_tready in the full_fast view"; exit 1; }
	if $(east_arc_check) --view full_slow $(VIEW_BAD_DIR)/late_full_slow.lib --view full_fast $(VIEW_BAD_DIR)/hold_full_fast.lib \
	    > $(VIEW_BAD_DIR)/east_arcs.rpt; then \
	  cat $(VIEW_BAD_DIR)/east_arcs.rpt; echo "the east arc check passed a late output and an input that needs hold"; exit 1; \
	fi
	grep '^EAST .*FAIL' $(VIEW_BAD_DIR)/east_arcs.rpt
	grep -q '^EAST full_slow *out max .* pcie_rq_tvalid .*FAIL$$' $(VIEW_BAD_DIR)/east_arcs.rpt
	grep -q '^EAST full_fast *hold .* pcie_rq_tready .*FAIL$$' $(VIEW_BAD_DIR)/east_arcs.rpt
