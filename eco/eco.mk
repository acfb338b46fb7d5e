# ======================================================================
# eco.mk    revision B0 by an ECO on A0's routed layout
# ======================================================================

B0_DIR        := build/b0
B0_SDC_FUNC   := constraints/gemv_slice_b0_func.sdc
B0_SDC_SHIFT  := constraints/gemv_slice_b0_shift.sdc
B0_SDC_FILES  := $(B0_SDC_FUNC) $(B0_SDC_SHIFT) constraints/gemv_slice_common.sdc
A0_FINAL      := $(BUILD)/final/$(TOP)

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Share of the 90 ps limit kept in hand by transition fixes, in percent
export B0_SLEW_MARGIN        = 10

# Hold slack aimed for beyond the 10 ps uncertainty, in ps
export B0_HOLD_MARGIN        = 3

# Buffer that splits a wire whose own slope breaks the limit
export B0_REPEATER           = BUFx4_ASAP7_75t_L

# Fix, legalize and route rounds, and the cap on hold buffers in percent
# of the instances
export B0_ROUNDS             = 6
export B0_MAX_BUFFER_PERCENT = 1

# Share of A0's instances that B0 may add or resize, in percent
B0_CHANGE_BUDGET_PCT ?= 3

B0_SETTINGS = B0_SLEW_MARGIN B0_HOLD_MARGIN B0_REPEATER B0_ROUNDS B0_MAX_BUFFER_PERCENT \
              FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

b0: $(B0_DIR)/$(TOP).gds $(B0_DIR)/counts.rpt

$(B0_DIR)/inputs.sha256: $(A0_FINAL).odb $(A0_FINAL).spef eco/b0.tcl flow/load.tcl flow/clocks.tcl \
                         flow/report.tcl tools/tools.mk $(B0_SDC_FILES) FORCE
	$(call stamp,$(B0_SETTINGS))

# The router reports through no link, so the stage folder is the real one
$(B0_DIR)/$(TOP).odb $(B0_DIR)/$(TOP).def $(B0_DIR)/$(TOP).v $(B0_DIR)/$(TOP).spef \
$(B0_DIR)/summary.rpt &: $(B0_DIR)/inputs.sha256
	STAGE_DIR=$(realpath $(B0_DIR)) DATABASE=$(A0_FINAL).odb SPEF=$(A0_FINAL).spef \
	SDC_B0_FUNC=$(B0_SDC_FUNC) \
	    $(call run_layout,eco/b0.tcl,$(B0_DIR)/b0.log)
	cat $(B0_DIR)/summary.rpt

$(B0_DIR)/gds_inputs.sha256: $(B0_DIR)/$(TOP).def $(GDS_INPUTS) FORCE
	$(call stamp_of,)

$(B0_DIR)/$(TOP).gds: $(B0_DIR)/gds_inputs.sha256
	$(PYTHON_EXE) flow/gds.py --def $(B0_DIR)/$(TOP).def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --cells $(CELL_GDS) \
	    --allow-empty 'fakeram.*' --out $@.new > $(B0_DIR)/gds.log 2>&1 \
	    || { tail -5 $(B0_DIR)/gds.log; exit 1; }
	mv $@.new $@
	cat $(B0_DIR)/gds.log

# ----------------------------------------------------------------------
# Changes against A0
# ----------------------------------------------------------------------

$(B0_DIR)/counts.rpt: $(A0_FINAL).def $(B0_DIR)/$(TOP).def eco/count.py
	python3 eco/count.py $(A0_FINAL).def $(B0_DIR)/$(TOP).def --lef $(CHECK_LEFS) \
	    --budget $(B0_CHANGE_BUDGET_PCT) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

b0-gate: $(B0_DIR)/counts.rpt
	python3 scripts/flow_gate.py --revision b0 $(B0_DIR)/summary.rpt $(B0_DIR)/counts.rpt signoff/pending

# ----------------------------------------------------------------------
# Own checks on B0
# ----------------------------------------------------------------------

# The frozen check of sign-off has no item for the supply grid, so its
# shapes are compared with A0's here
check-grid-b0:
	@$(call need_file,check-grid-b0,$(B0_DIR)/$(TOP).def)
	@python3 scripts/grid_equal.py $(A0_FINAL).def $(B0_DIR)/$(TOP).def

# The project's checks read B0's layout, constraints and sign-off report.
# The latency check reads the RTL alone, which B0 shares with A0.
B0_SIGNOFF_REPORT ?= build/signoff/$(TOP)_b0/report.json
B0_OWN_CHECKS     := check-scan check-vt check-hold-buffers check-clock-slew check-ir-share check-grid-b0

own-checks-b0:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(B0_OWN_CHECKS)" CHECKS=build/checks_b0 \
	    CHECK_DEF=$(B0_DIR)/$(TOP).def CHECK_SPEF=$(B0_DIR)/$(TOP).spef \
	    SDC_FUNC=$(B0_SDC_FUNC) SDC_SHIFT=$(B0_SDC_SHIFT) SIGNOFF_REPORT=$(B0_SIGNOFF_REPORT)

# ----------------------------------------------------------------------
# Violation classes, one mode and corner a run
# ----------------------------------------------------------------------

# VIOLATIONS=a0 reads A0's layout on B0's constraints, b0 the ECO's
VIOLATIONS     ?= b0
VIOLATION_DIR  := $(B0_DIR)/violations_$(VIOLATIONS)
VIOLATION_BASE  = $(if $(filter a0,$(VIOLATIONS)),$(A0_FINAL),$(B0_DIR)/$(TOP))
VIOLATION_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,violations-$(mode)-$(corner)))

b0-violations:
	@mkdir -p $(VIOLATION_DIR)
	@$(MAKE) --no-print-directory -j $(CHECK_THREADS) -k $(VIOLATION_RUNS); status=$$?; \
	for run in $(VIOLATION_RUNS:violations-%=%); do \
	    grep -h '^violations:' $(VIOLATION_DIR)/$$run.log 2>/dev/null \
	        || { echo "b0-violations: $$run did not run, see $(VIOLATION_DIR)/$$run.log"; status=1; }; \
	done; \
	cat $(VIOLATION_DIR)/*.rpt | grep '^class' | sort | uniq -c; \
	exit $$status

violations-%:
	@DEF=$(VIOLATION_BASE).def SPEF=$(VIOLATION_BASE).spef \
	SDC=$(if $(filter func-%,$*),$(B0_SDC_FUNC),$(B0_SDC_SHIFT)) \
	MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) REPORT=$(VIOLATION_DIR)/$*.rpt \
	    openroad -exit -no_splash -threads 1 eco/violations.tcl > $(VIOLATION_DIR)/$*.log 2>&1

.PHONY: b0 b0-gate b0-violations check-grid-b0 own-checks-b0
