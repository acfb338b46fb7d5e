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
C1_SOURCES := $(RTL_FILES) $(wildcard model/*.py) tb/gemv_slice_tb.sv $(wildcard tb/models/*.sv) \
              $(DESIGN) eco/c1_design.py

$(C1_SRC)/inputs.sha256: $(C1_SOURCES) $(C1_PATCHES) FORCE
	$(call stamp,)

$(C1_SRC)/design.json: $(C1_SRC)/inputs.sha256
	rm -rf $(C1_SRC)/rtl $(C1_SRC)/model $(C1_SRC)/tb $(C1_SRC)/tests
	mkdir -p $(C1_SRC)/tests
	cp -r rtl model tb $(C1_SRC)/
	$(foreach patch,$(C1_PATCHES),patch -s -p1 -d $(C1_SRC) --no-backup-if-mismatch < $(patch) &&) true
	python3 $(C1_SRC)/model/gen_cases.py $(C1_SRC)/tests/cases
	python3 eco/c1_design.py $(DESIGN) --src $(C1_SRC) --out $@

c1-src: $(C1_SRC)/design.json

.PHONY: c1-src
