# ======================================================================
# offsets.mk    ctl_clk pin offset that each revision's crossings allow
# ======================================================================

# Sign-off's slack run extracts each corner. The slack of the paths
# between the two clocks is then read on its parasitics, one corner and
# mode a session, and the offset of ctl_clk's pin arrival against
# core_clk's that keeps every crossing met is derived from it.
OFFSETS         := build/offsets
OFFSET_CORNERS  := SS TT FF
# Shift mode's data paths and clock arrivals are func's: scan_en selects
# SI, whose hold checks func times too, and opens the clock gates, which
# moves no arrival, and its setup has 9 ns more. OpenSTA passes no edge
# through a clock gate whose SE is held at 1, so a shift session of its
# own leaves the gated registers untimed (17.76 ps of hold at SS on C0,
# where sign-off reads 15.31 ps). The offsets are therefore read in func.
OFFSET_MODES    := func
OFFSET_REVISIONS := a0 b0 c0 c1 c3

offset_def_a0 := build/flow/final/$(TOP).def
offset_def_b0 := build/b0/$(TOP).def
offset_def_c0 := build/c0/final/$(TOP).def
offset_def_c1 := build/c1/$(TOP).def
offset_def_c3 := build/c3/fix/$(TOP).def
offset_sdc_a0 := $(SDC_FUNC) $(SDC_SHIFT)
offset_sdc_b0 := constraints/gemv_slice_b0_func.sdc constraints/gemv_slice_b0_shift.sdc
offset_sdc_c0 := $(offset_sdc_b0)
offset_sdc_c1 := $(offset_sdc_b0)
offset_sdc_c3 := $(offset_sdc_b0)

define offset_rules
$(OFFSETS)/$(1)/report.json: $(offset_def_$(1)) $(offset_sdc_$(1))
	signoff run signoff/$(signoff_config_$(1)).toml --only slack --out $(OFFSETS)/$(1) -j 4 > $(OFFSETS)/$(1).log 2>&1 \
	    || { tail -5 $(OFFSETS)/$(1).log; exit 1; }

$(OFFSETS)/$(1)/crossing_%.txt: $(OFFSETS)/$(1)/report.json scripts/crossing_slack.tcl
	MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) DEF=$(offset_def_$(1)) \
	SPEF=$(OFFSETS)/$(1)/parasitics/$$(word 2,$$(subst _, ,$$*)).spef \
	SDC="$$(if $$(filter func,$$(word 1,$$(subst _, ,$$*))),$$(word 1,$(offset_sdc_$(1))),$$(word 2,$(offset_sdc_$(1))))" \
	OUT=$$@.new openroad -exit -no_splash scripts/crossing_slack.tcl > $(OFFSETS)/$(1)/crossing_$$*.log 2>&1 \
	    || { tail -5 $(OFFSETS)/$(1)/crossing_$$*.log; exit 1; }
	mv $$@.new $$@

$(OFFSETS)/$(1)/offsets.txt: $(foreach mode,$(OFFSET_MODES),$(foreach corner,$(OFFSET_CORNERS),$(OFFSETS)/$(1)/crossing_$(mode)_$(corner).txt)) \
                             scripts/clock_offsets.py
	python3 scripts/clock_offsets.py $(OFFSETS)/$(1) --revision $(call uc,$(1)) --modes $(OFFSET_MODES) --out $$@

clock-offsets-$(1): $(OFFSETS)/$(1)/offsets.txt
endef

uc = $(shell echo $(1) | tr a-z A-Z)

$(foreach revision,$(OFFSET_REVISIONS),$(eval $(call offset_rules,$(revision))))

clock-offsets: $(addprefix clock-offsets-,$(OFFSET_REVISIONS))
	@cat $(foreach revision,$(OFFSET_REVISIONS),$(OFFSETS)/$(revision)/offsets.txt)

.PHONY: clock-offsets $(addprefix clock-offsets-,$(OFFSET_REVISIONS))
