# ======================================================================
# Makefile    gemv_slice from RTL to a placed layout
# ======================================================================

DESIGN    ?= design.json
THREADS   ?= 8
export FLOW_HOME ?= /opt/orfs/flow
BUILD     := build/flow

include flow/config.mk

TOP       := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
SDC_FUNC  := constraints/gemv_slice_func.sdc
SDC_SHIFT := constraints/gemv_slice_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/gemv_slice_common.sdc

# Slow corner Liberty of the synthesized netlist, LVT and RVT, macro last
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,L R,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
              $(LIB_DIR)/fakeram_256x64.lib

include tools/tools.mk
include scripts/checks.mk

export FLOW_DIR := flow
export SDC_FUNC
export SDC_SHIFT

all: place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the sha256 of its input files or the values of its
# settings change, not their dates. The stamp is written anew only when
# its contents differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); \
	   $(foreach name,THREADS $(1),echo "$(name) = $($(name))";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/load.tcl tools/tools.mk $(SDC_FILES)

$(BUILD)/synth/inputs.sha256: $(DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,SYNTH_LIBS)

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v $(LAYOUT_COMMON) flow/floorplan.tcl \
                                  flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb $(LAYOUT_COMMON) flow/place.tcl \
                              flow/scan_stitch.tcl flow/report.tcl FORCE
	$(call stamp,$(PLACE_SETTINGS))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).png
place: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).png

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(call run_synth,$(BUILD)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/synth.log

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/$(TOP).v \
	    $(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	STAGE_DIR=$(BUILD)/place DATABASE=$(BUILD)/floorplan/$(TOP).odb \
	    $(call run_layout,flow/place.tcl,$(BUILD)/place/place.log)
	cat $(BUILD)/place/summary.rpt

# Layout picture, drawn by OpenROAD from the DEF and cut to 64 colours
$(BUILD)/%/$(TOP).png: $(BUILD)/%/$(TOP).odb flow/image.tcl
	DEF=$(BUILD)/$*/$(TOP).def IMAGE=$(BUILD)/$*/full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $(BUILD)/$*/full.png -colors 64 $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def \
	    --floorplan $(BUILD)/floorplan/$(TOP).def --stitched

early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: all synth floorplan place check_floorplan early clean FORCE
