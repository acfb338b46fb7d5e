# ======================================================================
# c1.mk    revision C1 by a functional ECO on C0's routed layout
# ======================================================================

C1_DIR     := build/c1
C1_SRC     := $(C1_DIR)/src
C1_PATCHES := eco/c1/rtl.patch eco/c1/model.patch eco/c1/tb.patch

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# RTL, model and testbench stay as frozen. C1's copies are made under its
# build folder, patched, and the model's cases written again from the
# patched model.
C1_SOURCES := $(FROZEN_RTL) $(wildcard model/*.py) tb/gemv_slice_tb.sv $(wildcard tb/models/*.sv) \
              $(FROZEN_DESIGN) eco/c1_design.py

$(C1_SRC)/inputs.sha256: $(C1_SOURCES) $(C1_PATCHES) FORCE
	$(call stamp,)

C1_RTL := $(addprefix $(C1_SRC)/,$(FROZEN_RTL))

$(C1_SRC)/design.json $(C1_RTL) &: $(C1_SRC)/inputs.sha256
	rm -rf $(C1_SRC)/rtl $(C1_SRC)/model $(C1_SRC)/tb $(C1_SRC)/tests
	mkdir -p $(C1_SRC)/tests
	cp -r rtl model tb $(C1_SRC)/
	$(foreach patch,$(C1_PATCHES),patch -s -p1 -d $(C1_SRC) --no-backup-if-mismatch < $(patch) &&) true
	python3 $(C1_SRC)/model/gen_cases.py $(C1_SRC)/tests/cases
	python3 eco/c1_design.py $(FROZEN_DESIGN) --src $(C1_SRC) --out $(C1_SRC)/design.json

c1-src: $(C1_SRC)/design.json

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

C1_START      := build/c0/final/$(TOP)
C1_SDC_FUNC   := constraints/gemv_slice_b0_func.sdc
C1_SDC_SHIFT  := constraints/gemv_slice_b0_shift.sdc
C1_SDC_FILES  := $(C1_SDC_FUNC) $(C1_SDC_SHIFT) constraints/gemv_slice_common.sdc

# Share of the 90 ps limit kept in hand by transition repair, and hold
# slack aimed for beyond the 10 ps uncertainty, as in C0's layout, in
# percent and ps
export C1_SLEW_MARGIN = 5
export C1_HOLD_MARGIN = 3

# Repair and route rounds after the patch's first route. Setup repair aims
# a few ps above zero, since sign-off extracts afresh, and may trade more
# area per ps than the default on the few paths that it touches.
export C1_ROUNDS          = 4
export C1_SETUP_MARGIN    = 5
export C1_AREA_PER_PERIOD = 20

# Spare groups: one on each point of a square grid over the core, at the
# free sites nearest it within the reach, with the cells below. Each tie
# cell holds a few spare inputs low. Section 9.5 of the specification
# derives them.
export C1_SPARE_PITCH      = 36
export C1_SPARE_REACH      = 12
export C1_SPARE_TIE_INPUTS = 12
export C1_SPARE_GROUP      = TIELOx1:4 SDFHx1:2 INVx1:4 NAND2x1:3 NOR2x1:3 AOI22x1:2 OAI22x1:2 \
                             AOI21x1:1 OAI21x1:1 BUFx2:2 TIEHIx1:1

# Share of C0's instances that the functional patch and its repair may add
# or resize, in percent of its logic cells, the smaller base, spares
# counted apart
C1_CHANGE_BUDGET_PCT ?= 0.5

C1_SETTINGS = C1_SLEW_MARGIN C1_HOLD_MARGIN C1_ROUNDS C1_SETUP_MARGIN C1_AREA_PER_PERIOD C1_SPARE_PITCH C1_SPARE_REACH \
              C1_SPARE_TIE_INPUTS C1_SPARE_GROUP FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# C0's synthesis settings and constraints, on the patched copies
$(C1_DIR)/synth/inputs.sha256: $(C1_RTL) $(C1_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,SYNTH_LIBS)

$(C1_DIR)/synth/$(TOP).v: RTL_FILES := $(C1_RTL)
$(C1_DIR)/synth/$(TOP).v: SDC_FUNC := $(C1_SDC_FUNC)
$(C1_DIR)/synth/$(TOP).v: $(C1_DIR)/synth/inputs.sha256
	rm -rf $(C1_DIR)/synth/stages
	$(call run_synth,$(C1_DIR)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(C1_DIR)/synth/synth.log

# ----------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------

# C0's routed netlist, and the new gates and flops that the new synthesis
# has beyond it, cut where one of C0's nets is proved to carry the function
$(C1_DIR)/patch/c0.v: $(C1_START).def flow/netlist.tcl
	@mkdir -p $(dir $@)
	DEF=$(C1_START).def NETLIST=$@.new openroad -exit -no_splash flow/netlist.tcl > $(C1_DIR)/patch/netlist.log 2>&1 \
	    || { tail -5 $(C1_DIR)/patch/netlist.log; exit 1; }
	mv $@.new $@

$(C1_DIR)/patch/patch.tcl $(C1_DIR)/patch/patch.rpt &: $(C1_DIR)/synth/$(TOP).v $(C1_DIR)/patch/c0.v eco/c1_patch.py
	PYTHONHASHSEED=0 python3 eco/c1_patch.py --new $(C1_DIR)/synth/$(TOP).v --old $(C1_DIR)/patch/c0.v --lib $(FINAL_LIBS) \
	    --hold scan_en=0 --clock core_clk ctl_clk --tcl $(C1_DIR)/patch/patch.tcl --report $(C1_DIR)/patch/patch.rpt \
	    --work $(C1_DIR)/patch/proof \
	    > $(C1_DIR)/patch/patch.log 2>&1 || { tail -5 $(C1_DIR)/patch/patch.log; exit 1; }
	grep -E '^(added|changed|removed) registers|^resub|^proof round|^gates copied' $(C1_DIR)/patch/patch.rpt

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

C1_OUTPUTS := $(addprefix $(C1_DIR)/$(TOP).,odb def v spef) $(C1_DIR)/summary.rpt $(C1_DIR)/eco.rpt

$(C1_DIR)/inputs.sha256: $(C1_START).odb $(C1_START).spef $(C1_DIR)/patch/patch.tcl eco/c1.tcl eco/c1_spares.tcl \
                         flow/load.tcl flow/clocks.tcl flow/report.tcl tools/tools.mk $(C1_SDC_FILES) FORCE
	$(call stamp,$(C1_SETTINGS))

# The router reports through no link, so the stage folder is the real one
$(C1_OUTPUTS) &: $(C1_DIR)/inputs.sha256
	STAGE_DIR=$(realpath $(C1_DIR)) DATABASE=$(C1_START).odb SPEF=$(C1_START).spef \
	SDC_C1_FUNC=$(C1_SDC_FUNC) PATCH_TCL=$(C1_DIR)/patch/patch.tcl SPARES_TCL=eco/c1_spares.tcl \
	    $(call run_layout,eco/c1.tcl,$(C1_DIR)/c1.log)
	cat $(C1_DIR)/summary.rpt

c1-layout: $(C1_DIR)/$(TOP).odb

.PHONY: c1-src c1-layout

# ----------------------------------------------------------------------
# GDS, changes and spares
# ----------------------------------------------------------------------

$(C1_DIR)/gds.sha256: $(C1_DIR)/$(TOP).def flow/gds.py FORCE
	$(call stamp,LEF_FILES CELL_GDS)

$(C1_DIR)/$(TOP).gds: $(C1_DIR)/gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(C1_DIR)/$(TOP).def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --cells $(CELL_GDS) \
	    --allow-empty 'fakeram.*' --out $@.new > $(C1_DIR)/gds.log 2>&1 \
	    || { tail -5 $(C1_DIR)/gds.log; exit 1; }
	mv $@.new $@
	cat $(C1_DIR)/gds.log

# Added cells by class: the patch's gates and flops, the repair's buffers
# and resized drivers, and the spares apart
C1_CLASSES := "patch flops=^(g_lane|u_)" "patch gates=^c1_eco_(g|r)" "patch inverters=^c1_eco_inv" \
              "hold buffers=^hold" "repair buffers=^(rebuffer|split|load_slew|max_length|wire)"

$(C1_DIR)/counts.rpt: $(C1_DIR)/$(TOP).def eco/count.py
	python3 eco/count.py $(C1_START).def $(C1_DIR)/$(TOP).def --lef $(CHECK_LEFS) --start-name C0 \
	    --apart c1_spare_ --classes $(C1_CLASSES) --allow-removed --budget-of-logic \
	    --budget $(C1_CHANGE_BUDGET_PCT) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

c1: c0
	$(MAKE) --no-print-directory $(C1_DIR)/$(TOP).gds $(C1_DIR)/counts.rpt

.PHONY: c1

# ----------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------

C1_RUN          ?= r32
C1_SPARE_REACH_LIMIT := 40

# The committed table is written from the final DEF and must equal the
# one that the check writes again
c1-spare-table: $(C1_DIR)/$(TOP).def
	python3 eco/spare_table.py $(C1_DIR)/$(TOP).def --max-distance $(C1_SPARE_REACH_LIMIT) --run $(C1_RUN) \
	    --out runs/c1_spares.csv

check-spares:
	@$(call need_file,check-spares,$(C1_DIR)/$(TOP).def)
	@mkdir -p $(CHECKS)
	@python3 eco/spare_table.py $(C1_DIR)/$(TOP).def --max-distance $(C1_SPARE_REACH_LIMIT) --run $(C1_RUN) \
	    --out $(CHECKS)/c1_spares.csv
	@cmp -s $(CHECKS)/c1_spares.csv runs/c1_spares.csv \
	    || { echo "check-spares: the table differs from runs/c1_spares.csv (make c1-spare-table)"; exit 1; }

# ----------------------------------------------------------------------
# Own checks of C1
# ----------------------------------------------------------------------

# C0's pins, pin order and supply shapes stand unchanged in C1
check-pin-order-c1:
	@$(call need_file,check-pin-order-c1,$(C1_DIR)/$(TOP).def)
	@mkdir -p $(CHECKS)
	python3 scripts/pin_order.py $(C1_DIR)/$(TOP).def --run $(C1_RUN) --out $(CHECKS)/pin_order_c1.csv \
	    --same-order-as doc/pin_order.csv
	@tail -n +2 $(CHECKS)/pin_order_c1.csv > $(CHECKS)/pin_order_c1.body
	@tail -n +2 doc/pin_order_c0.csv > $(CHECKS)/pin_order_c0.body
	@cmp -s $(CHECKS)/pin_order_c1.body $(CHECKS)/pin_order_c0.body \
	    && echo "check-pin-order-c1: $$(tail -n +2 $(CHECKS)/pin_order_c1.body | wc -l) pins where C0 has them" \
	    || { echo "check-pin-order-c1: C1's pins differ from doc/pin_order_c0.csv"; exit 1; }

check-grid-c1:
	@$(call need_file,check-grid-c1,$(C1_DIR)/$(TOP).def)
	@python3 scripts/grid_equal.py $(C1_START).def $(C1_DIR)/$(TOP).def

# The checks of C0 run on C1's layout, sign-off report and patched RTL,
# and beside them the pins, grid and spares against C0's
C1_SIGNOFF_REPORT ?= build/signoff/$(TOP)_c1/report.json
C1_OWN_CHECKS     := check-latency check-scan check-vt check-hold-buffers check-clock-slew check-ir-share \
                     check-pin-order-c1 check-grid-c1 check-spares

own-checks-c1:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(C1_OWN_CHECKS)" CHECKS=$(C1_DIR)/checks \
	    CHECK_DEF=$(C1_DIR)/$(TOP).def CHECK_SPEF=$(C1_DIR)/$(TOP).spef RTL_FILES="$(C1_RTL)" \
	    SDC_FUNC=$(C1_SDC_FUNC) SDC_SHIFT=$(C1_SDC_SHIFT) SIGNOFF_REPORT=$(C1_SIGNOFF_REPORT) \
	    SCAN_ARGS="--spares c1_spare_"

.PHONY: c1-spare-table check-spares check-pin-order-c1 check-grid-c1 own-checks-c1

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# C1's layout with the patch's cells in red, the repair's buffers in
# yellow and the spare groups in cyan
$(C1_DIR)/marked.png: $(C1_DIR)/counts.rpt flow/image_cells.tcl eco/mark_image.py
	@mkdir -p $(C1_DIR)/image
	DEF=$(C1_DIR)/$(TOP).def IMAGE=$(C1_DIR)/image/full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image_cells.tcl > $(C1_DIR)/image/image.log 2>&1
	awk '$$1 == "#" && $$2 == "added" && $$3 !~ /^(rebuffer|hold|load_slew|split|max_length|wire)/ {print $$3}' \
	    $(C1_DIR)/counts.rpt > $(C1_DIR)/image/patch.txt
	awk '$$1 == "#" && $$2 == "added" && $$3 ~ /^(rebuffer|hold|load_slew|split|max_length|wire)/ {print $$3}' \
	    $(C1_DIR)/counts.rpt > $(C1_DIR)/image/repair.txt
	python3 eco/mark_image.py $(C1_DIR)/$(TOP).def $(C1_DIR)/image/full.png --out $@ \
	    --mark cyan=c1_spare_ red=@$(C1_DIR)/image/patch.txt yellow=@$(C1_DIR)/image/repair.txt

c1-picture: $(C1_DIR)/marked.png
	cp $< runs/$(C1_RUN)_routed.png

.PHONY: c1-picture
