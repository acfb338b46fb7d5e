# ======================================================================
# views.mk    hand-off views of revisions A0, B0, C0, C1, C2 and C3
# ======================================================================

VIEWS        := build/views
VIEW_WRITERS := flow/load.tcl flow/views.tcl flow/views_sdc.tcl flow/views_liberty.tcl \
                scripts/views.mk tools/tools.mk $(wildcard constraints/*.sdc)
VIEW_CHECKS  := flow/views_check.tcl scripts/check_views.py
VIEW_CORNERS := ss tt ff

# Corner names of flow/load.tcl
corner_ss := slow
corner_tt := typical
corner_ff := fast

# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------

# A0 is the signed-off layout of run r16, taken as it stands. Its files
# are hashed instead of being prerequisites, because the final stage's
# stamp holds THREADS and a call with another thread count would rebuild
# the layout from synthesis.
A0_DIR       := build/flow/final
A0_SDC_FUNC  := $(SDC_FUNC)
A0_SDC_SHIFT := $(SDC_SHIFT)
A0_INPUTS    :=

# B0 comes from the ECO, whose include makes its database
B0_DIR       := build/b0
B0_SDC_FUNC  := constraints/gemv_slice_b0_func.sdc
B0_SDC_SHIFT := constraints/gemv_slice_b0_shift.sdc
B0_INPUTS    := $(B0_DIR)/$(TOP).odb $(B0_DIR)/$(TOP).gds

# C0 is taken as it stands, as A0 is, from its own build folder
C0_DIR       := build/c0/final
C0_SDC_FUNC  := constraints/gemv_slice_b0_func.sdc
C0_SDC_SHIFT := constraints/gemv_slice_b0_shift.sdc
C0_INPUTS    :=

# C1 comes from its ECO on C0, whose include makes its database
C1_INPUTS    := $(C1_DIR)/$(TOP).odb $(C1_DIR)/$(TOP).gds

# C2 comes from its metal-only ECO on C1, with C1's constraints
C2_SDC_FUNC  := $(C1_SDC_FUNC)
C2_SDC_SHIFT := $(C1_SDC_SHIFT)
C2_INPUTS    := $(C2_DIR)/$(TOP).odb $(C2_DIR)/$(TOP).gds

# C3 is taken from its repaired layout, with C0's constraints
C3L_DIR       := build/c3/fix
C3L_SDC_FUNC  := constraints/gemv_slice_b0_func.sdc
C3L_SDC_SHIFT := constraints/gemv_slice_b0_shift.sdc
C3L_INPUTS    :=

# ----------------------------------------------------------------------
# Constraints of the timing models
# ----------------------------------------------------------------------

# The models are written in func mode from the constraints without
# set_driving_cell, continued lines included. A driving cell on the clock
# ports would be counted into every arc of the model (13 ps at SS on A0's
# core_clk), which the top level adds again through its own drivers, so
# it would read hold at the block's pins that much too optimistic.
NO_DRIVER_SED := '/^[[:space:]]*set_driving_cell/{:a;/\\$$/{N;ba};d}'

# ----------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------

# $(call view_rules,a0,A0)
define view_rules
$(VIEWS)/$(1)/inputs.sha256: $($(2)_INPUTS) $($(2)_SDC_FUNC) $($(2)_SDC_SHIFT) $(VIEW_WRITERS) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$(sort $($(2)_DIR)/$(TOP).odb $($(2)_DIR)/$(TOP).gds $$(filter-out FORCE,$$^)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Abstract, netlists and the one extraction, linked to each corner's name
$(VIEWS)/$(1)/$(TOP).lef $(VIEWS)/$(1)/$(TOP).v $(VIEWS)/$(1)/$(TOP)_physical.v \
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).spef) &: $(VIEWS)/$(1)/inputs.sha256
	VIEW_DIR=$(VIEWS)/$(1) DATABASE=$($(2)_DIR)/$(TOP).odb \
	    $$(call run_layout,flow/views.tcl,$(VIEWS)/$(1)/views.log)
	$(foreach corner,$(VIEW_CORNERS),ln -f $(VIEWS)/$(1)/$(TOP).spef $(VIEWS)/$(1)/$(TOP)_$(corner).spef &&) \
	    rm $(VIEWS)/$(1)/$(TOP).spef

$(VIEWS)/$(1)/$(TOP).gds: $(VIEWS)/$(1)/inputs.sha256
	cp $($(2)_DIR)/$(TOP).gds $$@.new
	cmp $($(2)_DIR)/$(TOP).gds $$@.new
	mv $$@.new $$@

# Each mode's constraints as read on the built tree and written again
$(VIEWS)/$(1)/$(TOP)_func.sdc: $(VIEWS)/$(1)/$(TOP)_ss.spef
	MODE_SDC=$($(2)_SDC_FUNC) SDC_OUT=$$@ SPEF=$$< DATABASE=$($(2)_DIR)/$(TOP).odb \
	    $$(call run_layout,flow/views_sdc.tcl,$(VIEWS)/$(1)/sdc_func.log)

$(VIEWS)/$(1)/$(TOP)_shift.sdc: $(VIEWS)/$(1)/$(TOP)_ss.spef
	MODE_SDC=$($(2)_SDC_SHIFT) SDC_OUT=$$@ SPEF=$$< DATABASE=$($(2)_DIR)/$(TOP).odb \
	    $$(call run_layout,flow/views_sdc.tcl,$(VIEWS)/$(1)/sdc_shift.log)

# Every constraint file is copied, since the mode's file sources the rest
$(VIEWS)/$(1)/model_sdc/$(notdir $($(2)_SDC_FUNC)): $(VIEWS)/$(1)/inputs.sha256
	rm -rf $(VIEWS)/$(1)/model_sdc && mkdir -p $(VIEWS)/$(1)/model_sdc
	$(foreach file,$(wildcard constraints/*.sdc),sed -e $$(NO_DRIVER_SED) $(file) > $(VIEWS)/$(1)/model_sdc/$(notdir $(file)) &&) true
	! grep -n set_driving_cell $(VIEWS)/$(1)/model_sdc/*.sdc

# Each corner's model in a session of its own, with the clock arrivals
# at that corner beside it. The rule has both as targets, so the model's
# file is named in full rather than taken from the target asked for.
$(VIEWS)/$(1)/$(TOP)_%.lib $(VIEWS)/$(1)/clocks_%.rpt: $(VIEWS)/$(1)/$(TOP)_%.spef $(VIEWS)/$(1)/model_sdc/$(notdir $($(2)_SDC_FUNC))
	CORNER=$$(corner_$$*) SPEF=$$< MODEL_SDC=$$(word 2,$$^) DATABASE=$($(2)_DIR)/$(TOP).odb \
	    LIBRARY_NAME=$(TOP)_$$* LIBERTY_OUT=$(VIEWS)/$(1)/$(TOP)_$$*.lib \
	    CLOCK_REPORT=$(VIEWS)/$(1)/clocks_$$*.rpt \
	    $$(call run_layout,flow/views_liberty.tcl,$(VIEWS)/$(1)/liberty_$$*.log)

# Every view read back: abstract and models, both netlists, and each mode
# at the three corners on the logic netlist and its parasitics
$(VIEWS)/$(1)/check.rpt: $(VIEWS)/$(1)/$(TOP).gds $(VIEWS)/$(1)/$(TOP)_func.sdc $(VIEWS)/$(1)/$(TOP)_shift.sdc \
                         $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).lib $(VIEWS)/$(1)/clocks_$(corner).rpt) \
                         $(VIEW_CHECKS)
	$(foreach check,abstract physical func shift,\
	    CHECK=$(check) VIEW_DIR=$(VIEWS)/$(1) openroad -exit -no_splash -threads $(THREADS) flow/views_check.tcl \
	        > $(VIEWS)/$(1)/check_$(check).log 2>&1 || { tail -5 $(VIEWS)/$(1)/check_$(check).log; exit 1; }; \
	    grep '^views_check:' $(VIEWS)/$(1)/check_$(check).log;)
	$$(PYTHON_EXE) scripts/check_views.py $(VIEWS)/$(1) --top $(TOP) --summary $$@.new
	grep -h '^views_check:' $(VIEWS)/$(1)/check_*.log >> $$@.new
	$(foreach corner,$(VIEW_CORNERS),{ echo "clock arrivals, $(corner)"; cat $(VIEWS)/$(1)/clocks_$(corner).rpt; } >> $$@.new;)
	mv $$@.new $$@

views-$(1): $(VIEWS)/$(1)/check.rpt
endef

$(eval $(call view_rules,a0,A0))
$(eval $(call view_rules,b0,B0))
$(eval $(call view_rules,c0,C0))
$(eval $(call view_rules,c1,C1))
$(eval $(call view_rules,c2,C2))
$(eval $(call view_rules,c3,C3L))

views: views-a0 views-b0 views-c0 views-c1 views-c2 views-c3

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------

# The table is written over the committed one, which it must equal
PIN_ORDER_DEF ?= $(A0_DIR)/$(TOP).def
PIN_ORDER_RUN ?= r16

pin-order:
	python3 scripts/pin_order.py $(PIN_ORDER_DEF) --run $(PIN_ORDER_RUN) --out doc/pin_order.csv
	git diff --exit-code -- doc/pin_order.csv

.PHONY: views-a0 views-b0 views-c0 views-c1 views-c2 views-c3 pin-order
