# ======================================================================
# c3.mk    revision C3: C1's function with the START mend, laid out
# ======================================================================

# C3 is laid out anew from its patched RTL with C0's settings, scripts and
# constraints (make REV=c3), under build/c3/flow. The functional ECO on
# C1's routed database that runs r57 to r63 tried, below the layout's
# rules, is not part of the build or of make signoff: make c3-eco runs it
# under build/c3.

C3_DIR     := build/c3
C3_SRC     := $(C3_DIR)/src
C3_PATCHES := $(C1_PATCHES) $(wildcard eco/c3/rtl.patch eco/c3/model.patch eco/c3/tb.patch)

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# C3's copies take C1's patches and then their own, in the same order
$(C3_SRC)/inputs.sha256: $(C1_SOURCES) $(C3_PATCHES) FORCE
	$(call stamp,)

C3_RTL := $(addprefix $(C3_SRC)/,$(FROZEN_RTL))

$(C3_SRC)/design.json $(C3_RTL) &: $(C3_SRC)/inputs.sha256
	rm -rf $(C3_SRC)/rtl $(C3_SRC)/model $(C3_SRC)/tb $(C3_SRC)/tests
	mkdir -p $(C3_SRC)/tests
	cp -r rtl model tb $(C3_SRC)/
	$(foreach patch,$(C3_PATCHES),patch -s -p1 -d $(C3_SRC) --no-backup-if-mismatch < $(patch) &&) true
	python3 $(C3_SRC)/model/gen_cases.py $(C3_SRC)/tests/cases
	python3 eco/c1_design.py $(FROZEN_DESIGN) --src $(C3_SRC) --out $(C3_SRC)/design.json

c3-src: $(C3_SRC)/design.json

.PHONY: c3-src

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# C1's synthesis settings and constraints, on C3's copies
$(C3_DIR)/synth/inputs.sha256: $(C3_RTL) $(C1_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,SYNTH_LIBS)

$(C3_DIR)/synth/$(TOP).v: RTL_FILES := $(C3_RTL)
$(C3_DIR)/synth/$(TOP).v: SDC_FUNC := $(C1_SDC_FUNC)
$(C3_DIR)/synth/$(TOP).v: $(C3_DIR)/synth/inputs.sha256
	rm -rf $(C3_DIR)/synth/stages
	$(call run_synth,$(C3_DIR)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(C3_DIR)/synth/synth.log

# ----------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------

C3_START     := $(C1_DIR)/$(TOP)
C3_SDC_FUNC  := $(C1_SDC_FUNC)
C3_SDC_SHIFT := $(C1_SDC_SHIFT)

# C1's routed netlist without its spares, and the new gates and flops that
# the new synthesis has beyond it, cut where one of C1's nets is proved to
# carry the function
$(C3_DIR)/patch/c1.v: $(C3_START).def flow/netlist.tcl eco/strip_spares.py
	@mkdir -p $(dir $@)
	DEF=$(C3_START).def NETLIST=$@.new openroad -exit -no_splash flow/netlist.tcl > $(C3_DIR)/patch/netlist.log 2>&1 \
	    || { tail -5 $(C3_DIR)/patch/netlist.log; exit 1; }
	python3 eco/strip_spares.py $@.new $@
	rm $@.new

$(C3_DIR)/patch/patch.tcl $(C3_DIR)/patch/patch.rpt &: $(C3_DIR)/synth/$(TOP).v $(C3_DIR)/patch/c1.v eco/c1_patch.py
	PYTHONHASHSEED=0 python3 eco/c1_patch.py --new $(C3_DIR)/synth/$(TOP).v --old $(C3_DIR)/patch/c1.v --lib $(FINAL_LIBS) \
	    --hold scan_en=0 --clock core_clk ctl_clk --prefix c3_eco --tcl $(C3_DIR)/patch/patch.tcl \
	    --report $(C3_DIR)/patch/patch.rpt --work $(C3_DIR)/patch/proof \
	    > $(C3_DIR)/patch/patch.log 2>&1 || { tail -5 $(C3_DIR)/patch/patch.log; exit 1; }
	grep -E '^(added|changed|removed) registers|^resub|^proof round|^gates copied' $(C3_DIR)/patch/patch.rpt

c3-patch: $(C3_DIR)/patch/patch.tcl

.PHONY: c3-patch

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# C1's repair settings: transition margin in percent of the 90 ps limit,
# hold slack beyond the 10 ps uncertainty and setup slack in ps, and the
# rounds of repair and routing after the patch's first route
export C3_SLEW_MARGIN     = 5
export C3_HOLD_MARGIN     = 3
export C3_ROUNDS          = 4
export C3_SETUP_MARGIN    = 5
export C3_AREA_PER_PERIOD = 20

# The vector length register feeds the compare in front of the west port's
# ready and status registers, which C1's layout already times within
# 40 ps at SS, while its D inputs come from the sequencer and the
# registers. It starts beside vec_ready rather than at its D driver.
export C3_FLOP_ANCHORS = u_act_buffer.vector_length* u_act_buffer.vec_ready$$_DFF_P_

# The gates whose loads are all the activation buffer's registers start
# there as well, the compare and the length's select among them
export C3_CONE_ANCHORS = u_act_buffer.* u_act_buffer.vec_ready$$_DFF_P_

# Share of C1's logic instances that the patch and its repair may add or
# resize, in percent, as C1 had of C0's
C3_CHANGE_BUDGET_PCT ?= 0.5

C3_SETTINGS = C3_SLEW_MARGIN C3_HOLD_MARGIN C3_ROUNDS C3_SETUP_MARGIN C3_AREA_PER_PERIOD C3_FLOP_ANCHORS C3_CONE_ANCHORS FILL_CELLS \
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

C3_OUTPUTS := $(addprefix $(C3_DIR)/$(TOP).,odb def v spef) $(C3_DIR)/summary.rpt $(C3_DIR)/eco.rpt

$(C3_DIR)/inputs.sha256: $(C3_START).odb $(C3_START).spef $(C3_DIR)/patch/patch.tcl eco/c3.tcl \
                         flow/load.tcl flow/clocks.tcl flow/report.tcl tools/tools.mk $(C1_SDC_FILES) FORCE
	$(call stamp,$(C3_SETTINGS))

# The router reports through no link, so the stage folder is the real one
$(C3_OUTPUTS) &: $(C3_DIR)/inputs.sha256
	STAGE_DIR=$(realpath $(C3_DIR)) DATABASE=$(C3_START).odb SPEF=$(C3_START).spef \
	SDC_C3_FUNC=$(C3_SDC_FUNC) PATCH_TCL=$(C3_DIR)/patch/patch.tcl \
	    $(call run_layout,eco/c3.tcl,$(C3_DIR)/c3.log)
	cat $(C3_DIR)/summary.rpt

c3-layout: $(C3_DIR)/$(TOP).odb

.PHONY: c3-layout

# ----------------------------------------------------------------------
# GDS and changes
# ----------------------------------------------------------------------

$(C3_DIR)/gds.sha256: $(C3_DIR)/$(TOP).def flow/gds.py FORCE
	$(call stamp,LEF_FILES CELL_GDS)

$(C3_DIR)/$(TOP).gds: $(C3_DIR)/gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(C3_DIR)/$(TOP).def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --cells $(CELL_GDS) \
	    --allow-empty 'fakeram.*' --out $@.new > $(C3_DIR)/gds.log 2>&1 \
	    || { tail -5 $(C3_DIR)/gds.log; exit 1; }
	mv $@.new $@
	cat $(C3_DIR)/gds.log

# Added cells by class: the patch's gates and flops, and the repair's
# buffers and resized drivers. C1's spares are counted apart.
C3_CLASSES := "patch flops=^(g_lane|u_)" "patch gates=^c3_eco_(g|r)" "patch inverters=^c3_eco_inv" \
              "hold buffers=^hold" "repair buffers=^(rebuffer|split|load_slew|max_length|wire)"

$(C3_DIR)/counts.rpt: $(C3_DIR)/$(TOP).def eco/count.py
	python3 eco/count.py $(C3_START).def $(C3_DIR)/$(TOP).def --lef $(CHECK_LEFS) --start-name C1 \
	    --apart c1_spare_ --classes $(C3_CLASSES) --allow-removed --budget-of-logic \
	    --budget $(C3_CHANGE_BUDGET_PCT) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

c3-eco: c1
	$(MAKE) --no-print-directory $(C3_DIR)/$(TOP).gds $(C3_DIR)/counts.rpt

.PHONY: c3-eco

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

C3_FLOW := build/c3/flow/final/$(TOP)

# Setup repair on the routed database. Sign-off's extraction read the west
# port's input paths of run r64 7.9 ps worse than the flow's (-9.9 ps
# against -2.0 ps at SS), so the repair aims 14 ps above zero on the
# flow's, with the ECO script's rounds and no patch.
C3_FIX_DIR          := build/c3/fix
C3_FIX_SETUP_MARGIN := 14
C3_FIX_ROUNDS       := 3

# The setup repair leaves these paths as they are, since each carries the
# hold buffers that the flow's hold repair put on the west port's inputs,
# whose hold slack is 38 to 42 ps at FF in the sign-off of run r64. The
# last hold buffer of such a path goes where the hold slack is at least
# 30 ps at every corner.
C3_FIX_UNBUFFER_PORTS   := s_act_t*
C3_FIX_UNBUFFER_HOLD_PS := 30
C3_FIX_OUTPUTS      := $(addprefix $(C3_FIX_DIR)/$(TOP).,odb def v spef) $(C3_FIX_DIR)/summary.rpt $(C3_FIX_DIR)/eco.rpt

$(C3_FIX_DIR)/inputs.sha256: $(C3_FLOW).odb $(C3_FLOW).spef eco/c3.tcl eco/c3/no_patch.tcl \
                             flow/load.tcl flow/clocks.tcl flow/report.tcl tools/tools.mk $(C1_SDC_FILES) FORCE
	$(call stamp,C3_FIX_SETUP_MARGIN C3_FIX_ROUNDS C3_FIX_UNBUFFER_PORTS C3_FIX_UNBUFFER_HOLD_PS C3_SLEW_MARGIN C3_HOLD_MARGIN C3_AREA_PER_PERIOD FILL_CELLS \
	             MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(C3_FIX_OUTPUTS) &: $(C3_FIX_DIR)/inputs.sha256
	env -u C3_FLOP_ANCHORS -u C3_CONE_ANCHORS STAGE_DIR=$(realpath $(C3_FIX_DIR)) DATABASE=$(C3_FLOW).odb \
	    SPEF=$(C3_FLOW).spef SDC_C3_FUNC=$(C3_SDC_FUNC) PATCH_TCL=eco/c3/no_patch.tcl \
	    C3_SETUP_MARGIN=$(C3_FIX_SETUP_MARGIN) C3_ROUNDS=$(C3_FIX_ROUNDS) \
	    C3_UNBUFFER_PORTS='$(C3_FIX_UNBUFFER_PORTS)' C3_UNBUFFER_HOLD_PS=$(C3_FIX_UNBUFFER_HOLD_PS) \
	    $(call run_layout,eco/c3.tcl,$(C3_FIX_DIR)/fix.log)
	cat $(C3_FIX_DIR)/summary.rpt

$(C3_FIX_DIR)/gds.sha256: $(C3_FIX_DIR)/$(TOP).def flow/gds.py FORCE
	$(call stamp,LEF_FILES CELL_GDS)

$(C3_FIX_DIR)/$(TOP).gds: $(C3_FIX_DIR)/gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(C3_FIX_DIR)/$(TOP).def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --cells $(CELL_GDS) \
	    --allow-empty 'fakeram.*' --out $@.new > $(C3_FIX_DIR)/gds.log 2>&1 \
	    || { tail -5 $(C3_FIX_DIR)/gds.log; exit 1; }
	mv $@.new $@
	cat $(C3_FIX_DIR)/gds.log

C3_LAYOUT := $(C3_FIX_DIR)/$(TOP)

c3: $(C3_SRC)/design.json
	$(MAKE) --no-print-directory REV=c3 DESIGN=$(C3_SRC)/design.json gds
	@mkdir -p $(C3_FIX_DIR)
	$(MAKE) --no-print-directory $(C3_FIX_DIR)/$(TOP).gds

.PHONY: c3

# ----------------------------------------------------------------------
# Own checks of C3
# ----------------------------------------------------------------------

C3_RUN ?= r65

# C0's pins and pin order stand unchanged in C3
check-pin-order-c3:
	@$(call need_file,check-pin-order-c3,$(C3_LAYOUT).def)
	@mkdir -p $(CHECKS)
	python3 scripts/pin_order.py $(C3_LAYOUT).def --run $(C3_RUN) --out $(CHECKS)/pin_order_c3.csv \
	    --same-order-as doc/pin_order.csv
	@tail -n +2 $(CHECKS)/pin_order_c3.csv > $(CHECKS)/pin_order_c3.body
	@tail -n +2 doc/pin_order_c0.csv > $(CHECKS)/pin_order_c0.body
	@cmp -s $(CHECKS)/pin_order_c3.body $(CHECKS)/pin_order_c0.body \
	    && echo "check-pin-order-c3: $$(tail -n +2 $(CHECKS)/pin_order_c3.body | wc -l) pins where C0 and C1 have them" \
	    || { echo "check-pin-order-c3: C3's pins differ from C0's and C1's (doc/pin_order_c0.csv)"; exit 1; }

check-grid-c3:
	@$(call need_file,check-grid-c3,$(C3_LAYOUT).def)
	@python3 scripts/grid_equal.py build/c0/final/$(TOP).def $(C3_LAYOUT).def

# The checks of C0 run on C3's layout, constraints, patched RTL and
# sign-off report: A0's set, the floorplan and scan targets at C0's
# settings, the feed points of C3's configuration, and the pins against
# C0's. C3's supply grid is drawn by C0's script on its own placement, so
# its segments are not C0's and check-grid-c3 is not one of them.
C3_SIGNOFF_REPORT ?= build/signoff/$(TOP)_c3/report.json
C3_OWN_CHECKS     := check-latency check-scan check-vt check-hold-buffers check-clock-slew check-ir-share \
                     check-pin-order-c3

own-checks-c3:
	@status=0; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(C3_OWN_CHECKS)" CHECKS=build/c3/checks \
	    CHECK_DEF=$(C3_LAYOUT).def CHECK_SPEF=$(C3_LAYOUT).spef RTL_FILES="$(C3_RTL)" \
	    SDC_FUNC=$(C3_SDC_FUNC) SDC_SHIFT=$(C3_SDC_SHIFT) SIGNOFF_REPORT=$(C3_SIGNOFF_REPORT) || status=1; \
	for check in check_floorplan check-feeds; do \
	    $(MAKE) --no-print-directory REV=c3 DESIGN=$(C3_SRC)/design.json $$check || { status=1; echo "own-checks-c3: $$check failed"; }; \
	done; \
	exit $$status

.PHONY: check-pin-order-c3 check-grid-c3 own-checks-c3

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# C3's layout with the patch's cells in red, the repair's buffers in
# yellow and C1's spare groups in cyan
$(C3_DIR)/marked.png: $(C3_DIR)/counts.rpt flow/image_cells.tcl eco/mark_image.py
	@mkdir -p $(C3_DIR)/image
	DEF=$(C3_DIR)/$(TOP).def IMAGE=$(C3_DIR)/image/full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image_cells.tcl > $(C3_DIR)/image/image.log 2>&1
	awk '$$1 == "#" && $$2 == "added" && $$3 !~ /^(rebuffer|hold|load_slew|split|max_length|wire)/ {print $$3}' \
	    $(C3_DIR)/counts.rpt > $(C3_DIR)/image/patch.txt
	awk '$$1 == "#" && $$2 == "added" && $$3 ~ /^(rebuffer|hold|load_slew|split|max_length|wire)/ {print $$3}' \
	    $(C3_DIR)/counts.rpt > $(C3_DIR)/image/repair.txt
	python3 eco/mark_image.py $(C3_DIR)/$(TOP).def $(C3_DIR)/image/full.png --out $@ \
	    --mark cyan=c1_spare_ red=@$(C3_DIR)/image/patch.txt yellow=@$(C3_DIR)/image/repair.txt

c3-picture: $(C3_DIR)/marked.png
	cp $< runs/$(C3_RUN)_routed.png

.PHONY: c3-picture
