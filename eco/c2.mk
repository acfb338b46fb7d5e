# ======================================================================
# c2.mk    revision C2 by a metal-only ECO on C1's routed layout
# ======================================================================

C2_DIR     := build/c2
C2_SRC     := $(C2_DIR)/src
C2_PATCHES := $(C1_PATCHES) $(wildcard eco/c2/rtl.patch eco/c2/model.patch eco/c2/tb.patch)

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# C2's copies take C1's patches and then their own, in the same order
$(C2_SRC)/inputs.sha256: $(C1_SOURCES) $(C2_PATCHES) FORCE
	$(call stamp,)

C2_RTL := $(addprefix $(C2_SRC)/,$(RTL_FILES))

$(C2_SRC)/design.json $(C2_RTL) &: $(C2_SRC)/inputs.sha256
	rm -rf $(C2_SRC)/rtl $(C2_SRC)/model $(C2_SRC)/tb $(C2_SRC)/tests
	mkdir -p $(C2_SRC)/tests
	cp -r rtl model tb $(C2_SRC)/
	$(foreach patch,$(C2_PATCHES),patch -s -p1 -d $(C2_SRC) --no-backup-if-mismatch < $(patch) &&) true
	python3 $(C2_SRC)/model/gen_cases.py $(C2_SRC)/tests/cases
	python3 eco/c1_design.py $(DESIGN) --src $(C2_SRC) --out $(C2_SRC)/design.json

c2-src: $(C2_SRC)/design.json

.PHONY: c2-src

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# C1's synthesis settings and constraints, on C2's copies
$(C2_DIR)/synth/inputs.sha256: $(C2_RTL) $(C1_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,SYNTH_LIBS)

$(C2_DIR)/synth/$(TOP).v: RTL_FILES := $(C2_RTL)
$(C2_DIR)/synth/$(TOP).v: SDC_FUNC := $(C1_SDC_FUNC)
$(C2_DIR)/synth/$(TOP).v: $(C2_DIR)/synth/inputs.sha256
	rm -rf $(C2_DIR)/synth/stages
	$(call run_synth,$(C2_DIR)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(C2_DIR)/synth/synth.log

# ----------------------------------------------------------------------
# Patch and its map onto the spares
# ----------------------------------------------------------------------

C2_START := $(C1_DIR)/$(TOP)

# C1's routed netlist without its spares against the new synthesis, as for
# C1, and the difference mapped onto C1's spare cells
$(C2_DIR)/patch/c1.v: $(C2_START).def flow/netlist.tcl eco/strip_spares.py
	@mkdir -p $(dir $@)
	DEF=$(C2_START).def NETLIST=$@.new openroad -exit -no_splash flow/netlist.tcl > $(C2_DIR)/patch/netlist.log 2>&1 \
	    || { tail -5 $(C2_DIR)/patch/netlist.log; exit 1; }
	python3 eco/strip_spares.py $@.new $@
	rm $@.new

C2_MIN_EVENTS := 8

$(C2_DIR)/patch/patch.tcl $(C2_DIR)/patch/patch.rpt &: $(C2_DIR)/synth/$(TOP).v $(C2_DIR)/patch/c1.v eco/c1_patch.py \
                                                      eco/c2_patch.py
	PYTHONHASHSEED=0 python3 eco/c2_patch.py --new $(C2_DIR)/synth/$(TOP).v --old $(C2_DIR)/patch/c1.v --lib $(FINAL_LIBS) \
	    --min-events $(C2_MIN_EVENTS) --hold scan_en=0 --clock core_clk ctl_clk --prefix c2_eco --tcl $(C2_DIR)/patch/patch.tcl \
	    --report $(C2_DIR)/patch/patch.rpt --work $(C2_DIR)/patch/proof \
	    > $(C2_DIR)/patch/patch.log 2>&1 || { tail -5 $(C2_DIR)/patch/patch.log; exit 1; }
	grep -E '^(added|changed|removed) registers|^resub|^proof round|^gates copied' $(C2_DIR)/patch/patch.rpt

# Group 24 stands between the M3 supply straps beside the sequencer's
# error register, where the router found no legal way to its pins with
# the wiring around them held (the runs record, revision C2 ECO)
C2_AVOID_GROUPS := 24

$(C2_DIR)/map/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "C2_AVOID_GROUPS = $(C2_AVOID_GROUPS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C2_DIR)/map/edits.tcl $(C2_DIR)/map/nets.txt $(C2_DIR)/map/map.rpt &: $(C2_DIR)/map/settings.txt $(C2_DIR)/patch/patch.tcl $(C2_START).def \
                                                                          eco/c2_map.py
	@mkdir -p $(dir $@)
	PYTHONHASHSEED=0 python3 eco/c2_map.py --patch $(C2_DIR)/patch/patch.tcl --def $(C2_START).def --lib $(FINAL_LIBS) \
	    --avoid-groups $(C2_AVOID_GROUPS) \
	    --work $(C2_DIR)/map/logic --tcl $(C2_DIR)/map/edits.tcl --nets $(C2_DIR)/map/nets.txt \
	    --report $(C2_DIR)/map/map.rpt > $(C2_DIR)/map/map.log 2>&1 || { tail -5 $(C2_DIR)/map/map.log; exit 1; }
	head -n 20 $(C2_DIR)/map/map.rpt

c2-map: $(C2_DIR)/map/edits.tcl

.PHONY: c2-map

# ----------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------

# The patch's wiring stays on M2 to M4 with V1 to V3, below the held
# masks. Setup and hold targets of the patch's paths in ps, hold beyond
# the 10 ps of uncertainty, with sign-off's 3 ps over the flow on C1.
C2_LAYERS            := M2-M4
C2_ROUTE_ITERATIONS  := 64
export C2_SETUP_TARGET = 5
export C2_HOLD_TARGET  = 3

C2_SETTINGS = C2_LAYERS C2_ROUTE_ITERATIONS C2_ROUTE_ROUNDS C2_KEEPOUT_MARGIN C2_SETUP_TARGET C2_HOLD_TARGET

$(C2_DIR)/route/inputs.sha256: $(C2_START).def $(C2_DIR)/map/edits.tcl eco/c2_route.py eco/c2_splice.py eco/c2_check.tcl \
                               eco/c2_keepouts.py flow/load.tcl FORCE
	$(call stamp,$(C2_SETTINGS))

# The router's session reads the start DEF, holds every other net and
# writes the new wiring, which the splice merges into the start DEF. The
# router does not judge some rules against the held wiring, so the
# spliced layout is checked, and a round that leaves rule markers is
# routed again with keep-outs at them.
C2_ROUTE_ROUNDS    := 6
C2_KEEPOUT_MARGIN  := 0.05

$(C2_DIR)/route/spliced.def $(C2_DIR)/route/keepouts.txt &: $(C2_DIR)/route/inputs.sha256
	@mkdir -p $(C2_DIR)/route
	rm -f $(C2_DIR)/route/keepouts.txt $(C2_DIR)/route/spliced.def
	touch $(C2_DIR)/route/keepouts.txt
	for round in $$(seq $(C2_ROUTE_ROUNDS)); do \
	    echo "route round $$round"; \
	    STAGE_DIR=$(realpath $(C2_DIR))/route START_DEF=$(C2_START).def EDITS=$(C2_DIR)/map/edits.tcl \
	    KEEPOUTS=$(C2_DIR)/route/keepouts.txt C2_LAYERS=$(C2_LAYERS) C2_ROUTE_ITERATIONS=$(C2_ROUTE_ITERATIONS) \
	    THREADS=$(THREADS) openroad -python -exit eco/c2_route.py > $(C2_DIR)/route/route_$$round.log 2>&1 \
	        || { tail -20 $(C2_DIR)/route/route_$$round.log; exit 1; }; \
	    cat $(C2_DIR)/route/route.rpt; \
	    python3 eco/c2_splice.py $(C2_START).def $(C2_DIR)/route/routed.def --nets $(C2_DIR)/route/routed.txt \
	        --cuts $(C2_DIR)/route/cuts.txt --edits $(C2_DIR)/map/edits.tcl --out $(C2_DIR)/route/spliced_$$round.def \
	        --report $(C2_DIR)/route/splice.rpt || exit 1; \
	    SPLICED_DEF=$(C2_DIR)/route/spliced_$$round.def CHECK_DRC=$(C2_DIR)/route/markers_$$round.rpt \
	        $(call run_layout,eco/c2_check.tcl,$(C2_DIR)/route/check_$$round.log); \
	    if python3 eco/c2_keepouts.py $(C2_DIR)/route/markers_$$round.rpt --keepouts $(C2_DIR)/route/keepouts.txt \
	            --margin-um $(C2_KEEPOUT_MARGIN); then \
	        mv $(C2_DIR)/route/spliced_$$round.def $(C2_DIR)/route/spliced.def; break; \
	    fi; \
	done
	@test -f $(C2_DIR)/route/spliced.def || { echo "c2: rule markers remain after $(C2_ROUTE_ROUNDS) rounds"; exit 1; }

C2_OUTPUTS := $(addprefix $(C2_DIR)/$(TOP).,odb def v spef) $(C2_DIR)/summary.rpt $(C2_DIR)/eco.rpt

$(C2_DIR)/inputs.sha256: $(C2_DIR)/route/spliced.def eco/c2.tcl flow/load.tcl flow/clocks.tcl flow/report.tcl \
                         tools/tools.mk $(C1_SDC_FILES) FORCE
	$(call stamp,$(C2_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(C2_OUTPUTS) &: $(C2_DIR)/inputs.sha256
	STAGE_DIR=$(realpath $(C2_DIR)) SPLICED_DEF=$(C2_DIR)/route/spliced.def SDC_C1_FUNC=$(C1_SDC_FUNC) \
	EDITS=$(C2_DIR)/map/edits.tcl SPARE_PREFIX=c1_spare_ \
	    $(call run_layout,eco/c2.tcl,$(C2_DIR)/c2.log)
	cat $(C2_DIR)/summary.rpt

c2-layout: $(C2_DIR)/$(TOP).odb

.PHONY: c2-layout
