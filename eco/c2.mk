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

C2_RTL := $(addprefix $(C2_SRC)/,$(FROZEN_RTL))

$(C2_SRC)/design.json $(C2_RTL) &: $(C2_SRC)/inputs.sha256
	rm -rf $(C2_SRC)/rtl $(C2_SRC)/model $(C2_SRC)/tb $(C2_SRC)/tests
	mkdir -p $(C2_SRC)/tests
	cp -r rtl model tb $(C2_SRC)/
	$(foreach patch,$(C2_PATCHES),patch -s -p1 -d $(C2_SRC) --no-backup-if-mismatch < $(patch) &&) true
	python3 $(C2_SRC)/model/gen_cases.py $(C2_SRC)/tests/cases
	python3 eco/c1_design.py $(FROZEN_DESIGN) --src $(C2_SRC) --out $(C2_SRC)/design.json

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
# error register, where the router found no legal way to its pins with the
# wiring around them held: run r33 stopped there, and run r44, with the
# keep-out rounds, still held 12 to 35 violations after 46 of its 64
# iterations. A spare in the most crowded wiring counts 20 um further off.
C2_AVOID_GROUPS := 24
C2_CROWDING_UM  := 20

$(C2_DIR)/map/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "C2_AVOID_GROUPS = $(C2_AVOID_GROUPS) C2_CROWDING_UM = $(C2_CROWDING_UM)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C2_DIR)/map/edits.tcl $(C2_DIR)/map/nets.txt $(C2_DIR)/map/map.rpt &: $(C2_DIR)/map/settings.txt $(C2_DIR)/patch/patch.tcl $(C2_START).def \
                                                                          eco/c2_map.py
	@mkdir -p $(dir $@)
	PYTHONHASHSEED=0 python3 eco/c2_map.py --patch $(C2_DIR)/patch/patch.tcl --def $(C2_START).def --lib $(FINAL_LIBS) \
	    --avoid-groups $(C2_AVOID_GROUPS) --crowding-um $(C2_CROWDING_UM) \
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
	    KEEPOUTS=$(C2_DIR)/route/keepouts.txt C2_KEEPOUT_MARGIN=$(C2_KEEPOUT_MARGIN) \
	    C2_LAYERS=$(C2_LAYERS) C2_ROUTE_ITERATIONS=$(C2_ROUTE_ITERATIONS) \
	    THREADS=$(THREADS) openroad -python -exit eco/c2_route.py > $(C2_DIR)/route/route_$$round.log 2>&1 \
	        || { tail -20 $(C2_DIR)/route/route_$$round.log; exit 1; }; \
	    cat $(C2_DIR)/route/route.rpt; \
	    python3 eco/c2_splice.py $(C2_START).def $(C2_DIR)/route/routed.def --nets $(C2_DIR)/route/routed.txt \
	        --cuts $(C2_DIR)/route/cuts.txt --edits $(C2_DIR)/map/edits.tcl --out $(C2_DIR)/route/spliced_$$round.def \
	        --report $(C2_DIR)/route/splice.rpt || exit 1; \
	    SPLICED_DEF=$(C2_DIR)/route/spliced_$$round.def CHECK_DRC=$(C2_DIR)/route/markers_$$round.rpt \
	        $(call run_layout,eco/c2_check.tcl,$(C2_DIR)/route/check_$$round.log); \
	    if python3 eco/c2_keepouts.py $(C2_DIR)/route/markers_$$round.rpt --keepouts $(C2_DIR)/route/keepouts.txt; then \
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

# ----------------------------------------------------------------------
# GDS, changes and spares
# ----------------------------------------------------------------------

$(C2_DIR)/gds.sha256: $(C2_DIR)/$(TOP).def flow/gds.py FORCE
	$(call stamp,LEF_FILES CELL_GDS)

$(C2_DIR)/$(TOP).gds: $(C2_DIR)/gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(C2_DIR)/$(TOP).def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --cells $(CELL_GDS) \
	    --allow-empty 'fakeram.*' --out $@.new > $(C2_DIR)/gds.log 2>&1 \
	    || { tail -5 $(C2_DIR)/gds.log; exit 1; }
	mv $@.new $@
	cat $(C2_DIR)/gds.log

# No instance may be added, removed, resized or moved against C1
$(C2_DIR)/counts.rpt: $(C2_DIR)/$(TOP).def eco/count.py
	python3 eco/count.py $(C2_START).def $(C2_DIR)/$(TOP).def --lef $(CHECK_LEFS) --start-name C1 \
	    --budget 0 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

c2: c1
	$(MAKE) --no-print-directory $(C2_DIR)/$(TOP).gds $(C2_DIR)/counts.rpt

.PHONY: c2

# ----------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------

C2_RUN ?= r51

# The committed table gives each group's free cells for the next fix
c2-spare-table: $(C2_DIR)/$(TOP).def
	python3 eco/spare_table.py $(C2_DIR)/$(TOP).def --max-distance $(C1_SPARE_REACH_LIMIT) --run $(C2_RUN) \
	    --with-use --out runs/c2_spares.csv

check-spares-c2:
	@$(call need_file,check-spares-c2,$(C2_DIR)/$(TOP).def)
	@mkdir -p $(CHECKS)
	@python3 eco/spare_table.py $(C2_DIR)/$(TOP).def --max-distance $(C1_SPARE_REACH_LIMIT) --run $(C2_RUN) \
	    --with-use --out $(CHECKS)/c2_spares.csv
	@cmp -s $(CHECKS)/c2_spares.csv runs/c2_spares.csv \
	    || { echo "check-spares-c2: the table differs from runs/c2_spares.csv (make c2-spare-table)"; exit 1; }

# ----------------------------------------------------------------------
# Own checks of C2
# ----------------------------------------------------------------------

# C1's pins, pin order and supply shapes stand unchanged in C2
check-pin-order-c2:
	@$(call need_file,check-pin-order-c2,$(C2_DIR)/$(TOP).def)
	@mkdir -p $(CHECKS)
	python3 scripts/pin_order.py $(C2_DIR)/$(TOP).def --run $(C2_RUN) --out $(CHECKS)/pin_order_c2.csv \
	    --same-order-as doc/pin_order.csv
	@tail -n +2 $(CHECKS)/pin_order_c2.csv > $(CHECKS)/pin_order_c2.body
	@tail -n +2 doc/pin_order_c0.csv > $(CHECKS)/pin_order_c0.body
	@cmp -s $(CHECKS)/pin_order_c2.body $(CHECKS)/pin_order_c0.body \
	    && echo "check-pin-order-c2: $$(tail -n +2 $(CHECKS)/pin_order_c2.body | wc -l) pins where C1 has them" \
	    || { echo "check-pin-order-c2: C2's pins differ from C1's (doc/pin_order_c0.csv)"; exit 1; }

check-grid-c2:
	@$(call need_file,check-grid-c2,$(C2_DIR)/$(TOP).def)
	@python3 scripts/grid_equal.py $(C2_START).def $(C2_DIR)/$(TOP).def

# The used spare flop stands on its chain, and the other spares on none
C2_SPARE_FLOPS = $(shell awk '$$1 == "used" && $$3 ~ /^SDFH/ {print $$2}' $(C2_DIR)/map/map.rpt 2>/dev/null)

C2_SIGNOFF_REPORT ?= build/signoff/$(TOP)_c2/report.json
C2_OWN_CHECKS     := check-latency check-scan check-vt check-hold-buffers check-clock-slew check-ir-share \
                     check-pin-order-c2 check-grid-c2 check-spares-c2

own-checks-c2:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(C2_OWN_CHECKS)" CHECKS=$(C2_DIR)/checks \
	    CHECK_DEF=$(C2_DIR)/$(TOP).def CHECK_SPEF=$(C2_DIR)/$(TOP).spef RTL_FILES="$(C2_RTL)" \
	    SDC_FUNC=$(C1_SDC_FUNC) SDC_SHIFT=$(C1_SDC_SHIFT) SIGNOFF_REPORT=$(C2_SIGNOFF_REPORT) \
	    SCAN_ARGS="--spares c1_spare_ --in-use $(C2_SPARE_FLOPS)"

.PHONY: c2-spare-table check-spares-c2 check-pin-order-c2 check-grid-c2 own-checks-c2

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# C2's layout with the used spares in red, the other spares in cyan and
# the rerouted nets' wiring in yellow
$(C2_DIR)/marked.png: $(C2_DIR)/$(TOP).def flow/image_cells.tcl eco/mark_image.py
	@mkdir -p $(C2_DIR)/image
	DEF=$(C2_DIR)/$(TOP).def IMAGE=$(C2_DIR)/image/full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image_cells.tcl > $(C2_DIR)/image/image.log 2>&1
	awk '$$1 == "used" {print $$2}' $(C2_DIR)/map/map.rpt > $(C2_DIR)/image/used.txt
	awk '{print $$2}' $(C2_DIR)/route/routed.txt > $(C2_DIR)/image/nets.txt
	python3 eco/mark_image.py $(C2_DIR)/$(TOP).def $(C2_DIR)/image/full.png --out $@ \
	    --mark red=@$(C2_DIR)/image/used.txt cyan=c1_spare_ --nets yellow=@$(C2_DIR)/image/nets.txt

c2-picture: $(C2_DIR)/marked.png
	cp $< runs/$(C2_RUN)_routed.png

.PHONY: c2-picture
