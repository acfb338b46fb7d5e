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
