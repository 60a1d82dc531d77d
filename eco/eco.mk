# RELEASE 1.2: IDLE FLUSH
# The ECO patches copies of the RTL and testbench, synthesizes the copy and
# edits release 1.1's routed database. Release 1.1's own files stay as they
# are, so the base layout rebuilds byte for byte.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-src

# PATCHED COPIES
eco-src: $(ECO_SRC)/rtl.f

$(ECO_DIR)/src.sum: FORCE
	$(call sums,$(ECO_PATCHES) $(RTL) $(wildcard tb/*),,)

$(ECO_SRC)/rtl.f: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@

# SYNTHESIS OF THE PATCHED RTL
ECO_NETLIST := $(ECO_DIR)/synth/dundalk_dma.v

$(ECO_DIR)/synth.sum: FORCE $(ECO_SRC)/rtl.f
	$(call sums,$(ECO_DIR)/src.sum $(SDC) tools/synth.tcl,,NUM_STREAMS=$(NUM_STREAMS))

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
