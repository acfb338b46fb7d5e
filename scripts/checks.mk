# ======================================================================
# checks.mk    the project's own checks beside sign-off
# ======================================================================

ifeq ($(REV),c0)
CHECKS        := build/c0/checks
else ifeq ($(REV),c3)
CHECKS        := build/c3/checks
else
CHECKS        := build/checks
endif
CHECK_THREADS ?= 4

# Layout under check, final by default (CHECK_STAGE=place for the placed one)
CHECK_STAGE   ?= final
CHECK_DEF     ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).def
CHECK_SPEF    ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).spef
CHECK_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SIGNOFF_REPORT ?= build/signoff/$(TOP)$(if $(filter c0 c3,$(REV)),_$(REV))/report.json

# Limits
LATENCY_LIMIT       ?= 16
SLVT_LIMIT_PCT      ?= 28
HOLD_LIMIT_PCT      ?= 7
CLOCK_SLEW_LIMIT_PS ?= 60
BLOCK_IR_SHARE_PCT  ?= 1.5

OWN_CHECKS := check-latency check-scan check-vt check-hold-buffers check-clock-slew check-ir-share

# $(call need_file,CHECK,FILE)
need_file = test -f $(2) || { echo "$(1): no file $(2)"; exit 1; }

# ----------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------

# Every check runs, also after one has failed
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Result latency on the RTL
# ----------------------------------------------------------------------

LATENCY_CASES ?= workload swap_tables partial_15 partial_9 basic

check-latency:
	@mkdir -p $(CHECKS)/latency
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module latency_tb \
	    -j $(CHECK_THREADS) -Mdir $(CHECKS)/latency/obj -o sim \
	    $(RTL_FILES) tb/models/*.sv tests/latency/latency_tb.sv > $(CHECKS)/latency/build.log 2>&1 \
	    || { tail -20 $(CHECKS)/latency/build.log; echo "check-latency: the bench did not build"; exit 1; }
	@number=0; cases=""; \
	for name in $(LATENCY_CASES); do cases="$$cases +case$$number=tests/cases/$$name"; number=$$((number + 1)); done; \
	$(CHECKS)/latency/obj/sim +limit=$(LATENCY_LIMIT) $$cases > $(CHECKS)/latency/run.log 2>&1; status=$$?; \
	grep -E '^(latency|FIGURE|LATENCY)' $(CHECKS)/latency/run.log; \
	test $$status -eq 0 && grep -q '^LATENCY PASS' $(CHECKS)/latency/run.log \
	    || { echo "check-latency: failed, see $(CHECKS)/latency/run.log"; exit 1; }

# ----------------------------------------------------------------------
# Scan shift through the stitched netlist
# ----------------------------------------------------------------------

# The netlist is written from the layout under check, unless SCAN_NETLIST
# names one that the flow wrote
SCAN_NETLIST ?= $(CHECKS)/scan/$(TOP).v

check-scan:
	@mkdir -p $(CHECKS)/scan
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS)/scan/$(TOP).v" ]; then \
	    $(call need_file,check-scan,$(CHECK_DEF)); \
	    DEF=$(CHECK_DEF) NETLIST=$(SCAN_NETLIST) openroad -exit -no_splash -threads $(CHECK_THREADS) \
	        tests/scan/netlist.tcl > $(CHECKS)/scan/netlist.log 2>&1 \
	        || { tail -5 $(CHECKS)/scan/netlist.log; echo "check-scan: no netlist written"; exit 1; }; \
	fi
	@echo "check-scan: $(SCAN_NETLIST)"
	@python3 tests/scan/run.py $(SCAN_NETLIST) --build $(CHECKS)/scan --jobs $(CHECK_THREADS) $(SCAN_ARGS)

# ----------------------------------------------------------------------
# Threshold voltages and hold buffers
# ----------------------------------------------------------------------

check-vt:
	@$(call need_file,check-vt,$(CHECK_DEF))
	@echo "check-vt: $(CHECK_DEF)"
	@python3 scripts/vt_share.py $(CHECK_DEF) --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT_PCT)

check-hold-buffers:
	@$(call need_file,check-hold-buffers,$(CHECK_DEF))
	@echo "check-hold-buffers: $(CHECK_DEF)"
	@python3 scripts/hold_buffers.py $(CHECK_DEF) --lef $(CHECK_LEFS) --limit $(HOLD_LIMIT_PCT)

# ----------------------------------------------------------------------
# Clock-tree slew at every corner and mode
# ----------------------------------------------------------------------

CLOCK_SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,clock-slew-$(mode)-$(corner)))

# Each mode and corner is a run of its own on one thread, and CHECK_THREADS
# of them go side by side. The runs are no phony targets, because make
# skips pattern rules for those.
check-clock-slew:
	@$(call need_file,check-clock-slew,$(CHECK_DEF))
	@mkdir -p $(CHECKS)/clock_slew && rm -f $(CHECKS)/clock_slew/*.log
	@$(MAKE) --no-print-directory -j $(CHECK_THREADS) -k $(CLOCK_SLEW_RUNS) > $(CHECKS)/clock_slew/runs.log 2>&1; \
	status=$$?; \
	for run in $(CLOCK_SLEW_RUNS:clock-slew-%=%); do \
	    grep -h '^clock_slew:' $(CHECKS)/clock_slew/$$run.log 2>/dev/null \
	        || { echo "check-clock-slew: $$run did not run, see $(CHECKS)/clock_slew/$$run.log"; status=1; }; \
	done; \
	exit $$status

clock-slew-%:
	@DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=$(if $(filter func-%,$*),$(SDC_FUNC),$(SDC_SHIFT)) \
	MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) \
	LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) REPORT=$(CHECKS)/clock_slew/$*.rpt \
	    openroad -exit -no_splash -threads 1 scripts/clock_slew.tcl > $(CHECKS)/clock_slew/$*.log 2>&1

# ----------------------------------------------------------------------
# Cells that layout adds beyond synthesis
# ----------------------------------------------------------------------

# Each earlier stage's database is read in a run of its own, since one
# session holds one design, and the final run classifies the cells
ADDED_CELLS        := $(CHECKS)/added_cells
ADDED_CELLS_STAGES := floorplan place cts route

added-cells:
	@mkdir -p $(ADDED_CELLS)
	@for stage in $(ADDED_CELLS_STAGES) final; do \
	    $(call need_file,added-cells,$(BUILD)/$$stage/$(TOP).odb); \
	done
	@for stage in $(ADDED_CELLS_STAGES); do \
	    DATABASE=$(BUILD)/$$stage/$(TOP).odb LIST=$(ADDED_CELLS)/$$stage.tsv \
	        $(call run_layout,scripts/added_cells.tcl,$(ADDED_CELLS)/$$stage.log); \
	done
	@DATABASE=$(BUILD)/final/$(TOP).odb NETLIST=$(SYNTH_DIR)/$(TOP).v LISTS=$(ADDED_CELLS) \
	REPORT=$(ADDED_CELLS)/added_cells.rpt \
	    $(call run_layout,scripts/added_cells.tcl,$(ADDED_CELLS)/final.log)
	@grep '^added_cells:' $(ADDED_CELLS)/final.log
	@cat $(ADDED_CELLS)/added_cells.rpt

# ----------------------------------------------------------------------
# Static drop against the block share
# ----------------------------------------------------------------------

check-ir-share:
	@python3 scripts/ir_share.py $(SIGNOFF_REPORT) --share $(BLOCK_IR_SHARE_PCT)

.PHONY: own-checks $(OWN_CHECKS) added-cells
