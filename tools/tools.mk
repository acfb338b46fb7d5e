# ======================================================================
# tools.mk    commands by which the flow runs each tool
# ======================================================================

# synthesis: gatesyn, from tools/synth.tcl
# $(call run_synth,OUT_DIR)
define run_synth
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn --run-record $(1)/run.json tools/synth.tcl \
	    $(abspath $(1)) $(THREADS) $(TOP) $(SDC_FUNC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
endef

# layout: laypnr, which runs the OpenROAD scripts of flow/
# $(call run_layout,SCRIPT,LOG)
define run_layout
	laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	    || { tail -20 $(2); exit 1; }
endef

# ----------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# ----------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below
LEC_DIR = $(realpath $(BUILD))/lec
empty :=
space := $(empty) $(empty)
comma := ,

lec: $(BUILD)/lec/result.txt

$(BUILD)/lec/result.txt: $(BUILD)/synth/$(TOP).v tools/eqcheck.yaml scripts/remove_ports.py
	rm -rf $(BUILD)/lec && mkdir -p $(BUILD)/lec/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(LEC_DIR)/inputs/ref.v $(RTL_FILES) > $(BUILD)/lec/ref.log 2>&1
	python3 scripts/remove_ports.py $(BUILD)/synth/$(TOP).v $(LEC_DIR)/inputs/net.v scan_out
	cp -r $(BUILD)/synth/stages $(LEC_DIR)/inputs/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|g' tools/eqcheck.yaml > $(LEC_DIR)/job.yaml
	cd $(LEC_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep -m1 "Verdict:" $(LEC_DIR)/eqcheck.log | tee $@

# ----------------------------------------------------------------------
# Equivalence of the routed netlist and the RTL, scan held off
# ----------------------------------------------------------------------

# The routed netlist holds every threshold flavour and the scan flops, and
# its names no longer follow synthesis, so no hints are given
FINAL_LIBS = $(foreach vt,L R SL,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
             $(LIB_DIR)/fakeram_256x64.lib
LEC_FINAL_DIR = $(realpath $(BUILD))/lec_final

lec_final: $(BUILD)/lec_final/result.txt

$(BUILD)/lec_final/result.txt: $(BUILD)/final/$(TOP).odb flow/netlist.tcl tools/eqcheck.yaml scripts/remove_ports.py
	rm -rf $(BUILD)/lec_final && mkdir -p $(BUILD)/lec_final/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(LEC_FINAL_DIR)/inputs/ref.v $(RTL_FILES) > $(BUILD)/lec_final/ref.log 2>&1
	DEF=$(BUILD)/final/$(TOP).def NETLIST=$(BUILD)/lec_final/final.v \
	    openroad -exit -no_splash flow/netlist.tcl > $(BUILD)/lec_final/netlist.log 2>&1
	python3 scripts/remove_ports.py $(BUILD)/lec_final/final.v $(LEC_FINAL_DIR)/inputs/net.v scan_out
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e '/^hints:/d' \
	    -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(FINAL_LIBS)))|g' tools/eqcheck.yaml > $(LEC_FINAL_DIR)/job.yaml
	cd $(LEC_FINAL_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep -m1 "Verdict:" $(LEC_FINAL_DIR)/eqcheck.log | tee $@

.PHONY: lec lec_final

# ----------------------------------------------------------------------
# Equivalence of B0's netlist and the RTL, scan held off
# ----------------------------------------------------------------------

# B0's netlist comes from the ECO, which writes it without fill
LEC_B0     := build/b0/lec
LEC_B0_DIR  = $(realpath build/b0)/lec

lec_b0: $(LEC_B0)/result.txt

$(LEC_B0)/result.txt: build/b0/$(TOP).odb tools/eqcheck.yaml scripts/remove_ports.py
	rm -rf $(LEC_B0) && mkdir -p $(LEC_B0)/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(LEC_B0_DIR)/inputs/ref.v $(RTL_FILES) > $(LEC_B0)/ref.log 2>&1
	python3 scripts/remove_ports.py build/b0/$(TOP).v $(LEC_B0_DIR)/inputs/net.v scan_out
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e '/^hints:/d' \
	    -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(FINAL_LIBS)))|g' tools/eqcheck.yaml > $(LEC_B0_DIR)/job.yaml
	cd $(LEC_B0_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep -m1 "Verdict:" $(LEC_B0_DIR)/eqcheck.log | tee $@

.PHONY: lec_b0
