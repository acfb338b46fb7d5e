# ======================================================================
# c3.mk    revision C3 by a functional ECO on C1's routed layout
# ======================================================================

C3_DIR     := build/c3
C3_SRC     := $(C3_DIR)/src
C3_PATCHES := $(C1_PATCHES) $(wildcard eco/c3/rtl.patch eco/c3/model.patch eco/c3/tb.patch)

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# C3's copies take C1's patches and then their own, in the same order
$(C3_SRC)/inputs.sha256: $(C1_SOURCES) $(C3_PATCHES) FORCE
	$(call stamp,)

C3_RTL := $(addprefix $(C3_SRC)/,$(RTL_FILES))

$(C3_SRC)/design.json $(C3_RTL) &: $(C3_SRC)/inputs.sha256
	rm -rf $(C3_SRC)/rtl $(C3_SRC)/model $(C3_SRC)/tb $(C3_SRC)/tests
	mkdir -p $(C3_SRC)/tests
	cp -r rtl model tb $(C3_SRC)/
	$(foreach patch,$(C3_PATCHES),patch -s -p1 -d $(C3_SRC) --no-backup-if-mismatch < $(patch) &&) true
	python3 $(C3_SRC)/model/gen_cases.py $(C3_SRC)/tests/cases
	python3 eco/c1_design.py $(DESIGN) --src $(C3_SRC) --out $(C3_SRC)/design.json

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
