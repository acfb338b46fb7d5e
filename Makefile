# ======================================================================
# Makefile    gemv_slice from RTL to GDS and sign-off
# ======================================================================

.DEFAULT_GOAL := all

DESIGN    ?= design.json
THREADS   ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# Revision laid out: A0 by default, or C0 (REV=c0), which is laid out
# from the same RTL on its own outline with its own settings, scripts and
# constraints under build/c0. B0 is A0's layout after an ECO (eco/eco.mk).
# C3 (REV=c3) is laid out with C0's settings from its patched RTL, which
# eco/c3.mk names by DESIGN, under build/c3/flow.
REV       ?= a0

# Stage scripts and constraints of A0, which C0's settings replace where
# its steps differ
FLOORPLAN_TCL := flow/floorplan.tcl
FLOORPLAN_PY  := flow/floorplan.py
PDN_TCL       := flow/pdn.tcl
PLACE_TCL     := flow/place.tcl
CTS_TCL       := flow/cts.tcl
CTS_SOURCES   :=
ROUTE_TCL     := flow/route.tcl
FINAL_TCL     := flow/final.tcl
SDC_FUNC      := constraints/gemv_slice_func.sdc
SDC_SHIFT     := constraints/gemv_slice_shift.sdc

ifeq ($(REV),a0)
BUILD       := build/flow
FLOW_CONFIG := flow/config.mk
else ifeq ($(REV),c0)
BUILD       := build/c0
FLOW_CONFIG := flow/c0/config.mk
else ifeq ($(REV),c3)
BUILD       := build/c3/flow
FLOW_CONFIG := flow/c0/config.mk
else
$(error REV is a0, c0 or c3, not $(REV))
endif
include $(FLOW_CONFIG)
SYNTH_DIR := $(BUILD)/synth

TOP       := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

# The frozen RTL and its description, from which every patched copy is made
FROZEN_DESIGN := design.json
FROZEN_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FROZEN_DESIGN))
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/gemv_slice_common.sdc

# Slow corner Liberty of the synthesized netlist, LVT and RVT, macro last
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,L R,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
              $(LIB_DIR)/fakeram_256x64.lib

# Inputs of the GDS merge of A0 and B0. The SRAM is a black box with no
# layout of its own.
PYTHON_EXE ?= python3
LEF_FILES  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_INPUTS := flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEF_FILES) $(CELL_GDS)

include tools/tools.mk
include scripts/checks.mk
include scripts/ci.mk
include eco/eco.mk
include eco/c1.mk
include eco/c2.mk
include eco/c3.mk
include tools/c1.mk
include tools/c2.mk
include tools/c3.mk

export FLOW_DIR := flow
export FLOORPLAN_PY
export PDN_TCL
export SDC_FUNC
export SDC_SHIFT

all: gds

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the sha256 of its input files or the values of its
# settings change, not their dates. The stamp is written anew only when
# its contents differ. A stage's stamp holds THREADS beside its settings,
# since the layout's result depends on the thread count.
define stamp_of
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); \
	   $(foreach name,$(1),echo "$(name) = $($(name))";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

stamp = $(call stamp_of,THREADS $(1))

LAYOUT_COMMON := flow/load.tcl tools/tools.mk $(SDC_FILES)

$(BUILD)/synth/inputs.sha256: $(DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,SYNTH_LIBS)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_DIR)/$(TOP).v $(LAYOUT_COMMON) $(FLOORPLAN_TCL) \
                                  $(FLOORPLAN_PY) $(PDN_TCL) flow/scan_swap.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb $(LAYOUT_COMMON) $(PLACE_TCL) \
                              flow/scan_stitch.tcl flow/report.tcl FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(TOP).odb $(LAYOUT_COMMON) $(CTS_TCL) flow/clocks.tcl \
                            flow/report.tcl $(CTS_SOURCES) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(TOP).odb $(LAYOUT_COMMON) $(ROUTE_TCL) flow/clocks.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD)/final/inputs.sha256: $(BUILD)/route/$(TOP).odb $(LAYOUT_COMMON) $(FINAL_TCL) flow/clocks.tcl \
                              flow/report.tcl FORCE
	$(call stamp,$(FINAL_SETTINGS))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).png
place: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).png
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).png
gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(call run_synth,$(BUILD)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/synth.log

$(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).def &: $(BUILD)/floorplan/inputs.sha256
	STAGE_DIR=$(BUILD)/floorplan NETLIST=$(SYNTH_DIR)/$(TOP).v \
	    $(call run_layout,$(FLOORPLAN_TCL),$(BUILD)/floorplan/floorplan.log)

$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def $(BUILD)/place/summary.rpt &: $(BUILD)/place/inputs.sha256
	STAGE_DIR=$(BUILD)/place DATABASE=$(BUILD)/floorplan/$(TOP).odb \
	    $(call run_layout,$(PLACE_TCL),$(BUILD)/place/place.log)
	cat $(BUILD)/place/summary.rpt

$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).def $(BUILD)/cts/summary.rpt &: $(BUILD)/cts/inputs.sha256
	STAGE_DIR=$(BUILD)/cts DATABASE=$(BUILD)/place/$(TOP).odb \
	    $(call run_layout,$(CTS_TCL),$(BUILD)/cts/cts.log)
	cat $(BUILD)/cts/summary.rpt

$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def $(BUILD)/route/route.rpt &: $(BUILD)/route/inputs.sha256
	STAGE_DIR=$(BUILD)/route DATABASE=$(BUILD)/cts/$(TOP).odb \
	    $(call run_layout,$(ROUTE_TCL),$(BUILD)/route/route.log)
	cat $(BUILD)/route/route.rpt

$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).spef \
$(BUILD)/final/summary.rpt &: $(BUILD)/final/inputs.sha256
	STAGE_DIR=$(BUILD)/final DATABASE=$(BUILD)/route/$(TOP).odb \
	    $(call run_layout,$(FINAL_TCL),$(BUILD)/final/final.log)
	cat $(BUILD)/final/summary.rpt

# A0's stage stamps, written afresh, and a digest of each, by which A0's
# rebuild is compared between commits
A0_STAMPS := $(foreach stage,synth floorplan place cts route final,build/flow/$(stage)/inputs.sha256) \
             build/b0/inputs.sha256

a0-stamps:
	@$(MAKE) --no-print-directory REV=a0 $(A0_STAMPS) > /dev/null
	@for stamp in $(A0_STAMPS); do echo "$$(sha256sum < $$stamp | cut -c1-16)  $$stamp"; done

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The GDS is written again only when the DEF or another input of the
# merge changes in content. Each write dates the file anew, which would
# rebuild the views that hash it. The merge does not depend on THREADS.
$(BUILD)/final/gds_inputs.sha256: $(BUILD)/final/$(TOP).def $(GDS_INPUTS) FORCE
	$(call stamp_of,)

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/gds_inputs.sha256
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --cells $(CELL_GDS) \
	    --allow-empty 'fakeram.*' --out $@.new > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -5 $(BUILD)/final/gds.log; exit 1; }
	mv $@.new $@
	cat $(BUILD)/final/gds.log

# Each GDS's digest with its dates zeroed, which two writes of one DEF
# share. C1's, C2's and C3's GDS are read where they exist.
GDS_DIGESTS   := build/flow/final/$(TOP).gds build/b0/$(TOP).gds build/c0/final/$(TOP).gds
GDS_DIGEST_C1 := build/c1/$(TOP).gds
GDS_DIGEST_C2 := build/c2/$(TOP).gds
GDS_DIGEST_C3 := build/c3/$(TOP).gds

gds-digests:
	@python3 scripts/gds_digest.py $(GDS_DIGESTS)
	@for gds in $(GDS_DIGEST_C1) $(GDS_DIGEST_C2) $(GDS_DIGEST_C3); do \
	    if [ -f $$gds ]; then python3 scripts/gds_digest.py $$gds; else echo "gds-digests: no $$gds, skipped"; fi; \
	done

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole run needs most of the machine's memory at this size, so its
# tools run four at a time
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

# A0 is built to GDS, B0 by its ECO, C0 by a make of its own, C1 by its
# ECO on C0, C2 by its metal-only ECO on C1 and C3 by its ECO on C1. Each is then signed off
# whole and its own checks follow, since the IR share reads the run's
# report. SIGNOFF_PARALLEL levels are signed off side by side, whatever
# -j the builds take. Every step runs, also after one has failed. The
# sign-off runs stand on a line of their own, so that make -n lists them
# without running them.
SIGNOFF_PARALLEL ?= 1
SIGNOFF_LEVELS   ?= a0 b0 c0 c1 c2 c3

signoff_build_a0  := $(BUILD)/final/$(TOP).gds
signoff_build_b0  := b0
signoff_build_c0  := c0
signoff_build_c1  := c1
signoff_build_c2  := c2
signoff_build_c3  := c3

signoff_config_a0 := $(TOP)
signoff_config_b0 := $(TOP)_b0
signoff_config_c0 := $(TOP)_c0
signoff_config_c1 := $(TOP)_c1
signoff_config_c2 := $(TOP)_c2
signoff_config_c3 := $(TOP)_c3
own_checks_a0     := own-checks
own_checks_b0     := own-checks-b0
own_checks_c0     := own-checks-c0
own_checks_c1     := own-checks-c1
own_checks_c2     := own-checks-c2
own_checks_c3     := own-checks-c3

signoff: $(foreach level,$(SIGNOFF_LEVELS),$(signoff_build_$(level)))
	@mkdir -p build && rm -f build/signoff_failed $(foreach level,$(SIGNOFF_LEVELS),build/signoff_failed_$(level))
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	@cat $(foreach level,$(SIGNOFF_LEVELS),build/signoff_failed_$(level)) > build/signoff_failed
	@if [ -s build/signoff_failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < build/signoff_failed)"; exit 1; fi

# Each level's peak resident memory goes to build/signoff_peak_LEVEL.txt,
# which sets how many levels fit side by side
signoff-level-%:
	@: > build/signoff_failed_$*
	python3 scripts/peak_rss.py --out build/signoff_peak_$*.txt \
	    signoff run signoff/$(signoff_config_$*).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    || echo $(signoff_config_$*) >> build/signoff_failed_$*
	@cat build/signoff_peak_$*.txt
	@$(MAKE) --no-print-directory $(own_checks_$*) || echo $(own_checks_$*) >> build/signoff_failed_$*

signoff_quick: $(BUILD)/final/$(TOP).gds
	signoff run signoff/$(TOP).toml --only slack,electrical --out build/signoff_quick

# Layout picture, drawn by OpenROAD from the DEF and cut to 64 colours
$(BUILD)/%/$(TOP).png: $(BUILD)/%/$(TOP).def flow/image.tcl
	DEF=$(BUILD)/$*/$(TOP).def IMAGE=$(BUILD)/$*/full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $(BUILD)/$*/full.png -colors 64 $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def \
	    --floorplan $(BUILD)/floorplan/$(TOP).def --stitched --config $(FLOW_CONFIG)

SIGNOFF_CONFIG := signoff/$(TOP)$(if $(filter c0 c3,$(REV)),_$(REV)).toml

early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/early

include flow/c0/c0.mk

include scripts/views.mk
include scripts/offsets.mk

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: all a0-stamps synth floorplan place cts route final gds gds-digests signoff signoff_quick check_floorplan early views clean FORCE
