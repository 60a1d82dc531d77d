EQUIVALENCE = eqcheck
EQUIVALENCE_DIR = build/eq
comma := ,
space := $(subst ,, )

# LIBRARIES
# The slow corner's views, as synthesis reads them.
equivalence_nldm = $(FLOW_HOME)/platforms/asap7/lib/NLDM
equivalence_libraries = \
    $(foreach vt,LVT SLVT,$(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(equivalence_nldm)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
        $(equivalence_nldm)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64,$(equivalence_nldm)/$(macro).lib)

# PROOF OF A NETLIST AGAINST THE RTL
# Arguments: the netlist and the synthesis stages that guide the proof.
# The RTL ties scan_out low, so the port is taken off the reference and off a
# copy of the netlist, and scan_en is held at 0. The checker refuses inputs in
# its working folder and paths through a link, so it runs in the real folder
# with its inputs one folder below. Only its exit 0 is a proof.
define equivalence_run
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top dundalk_dma $(addprefix --lib ,$(equivalence_libraries)) -G NUM_STREAMS=$(NUM_STREAMS) -D SYNTHESIS \
	    --remove-port scan_out --threads $(THREADS) --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	    -o $(EQUIVALENCE_DIR)/in/ref.v -f rtl/files.f > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	sed -z -e 's/,\n *scan_out);/);/' -e 's/\n *scan_out,//' -e 's/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	    $(1) > $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(2) $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|@LIBRARIES@|$(subst $(space),$(comma)$(space),$(strip $(equivalence_libraries)))|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	(cd "$$(cd $(EQUIVALENCE_DIR) && pwd -P)" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1); status=$$?; \
	    grep -h 'Verdict' $(EQUIVALENCE_DIR)/run.log; exit $$status
endef

.PHONY: eqcheck
eqcheck: equivalence
