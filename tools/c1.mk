# ======================================================================
# c1.mk    equivalence of C1's netlist, by the tools of tools.mk
# ======================================================================

# ----------------------------------------------------------------------
# Equivalence of C1's netlist and the patched RTL, scan held off
# ----------------------------------------------------------------------

# C1's netlist comes from its ECO. Its spare cells, whose outputs are open,
# are left out of the compared copy. LEC_C1_RTL=frozen proves it against
# the unpatched RTL instead, which must fail, in a folder of its own.
# LEC_C1_NETLIST=swapped compares a copy whose patch gate LEC_C1_SWAP has
# two inputs traded, which must fail with a counterexample. That check
# starts from the reset (eqcheck_reset.yaml), as LEC_C1_FROM_RESET=yes does
# for the netlist as it stands.
LEC_C1_RTL     ?= patched
LEC_C1_NETLIST ?= final
LEC_C1_SWAP    ?= c1_eco_g57 A2 B1
LEC_C1_FROM_RESET ?= $(if $(filter swapped,$(LEC_C1_NETLIST)),yes,no)
LEC_C1_NAME    := lec_$(LEC_C1_RTL)$(if $(filter swapped,$(LEC_C1_NETLIST)),_swapped)$(if $(filter yes,$(LEC_C1_FROM_RESET)),_reset)
LEC_C1         := build/c1/$(LEC_C1_NAME)
LEC_C1_DIR      = $(realpath build/c1)/$(LEC_C1_NAME)
LEC_C1_REF      = $(if $(filter frozen,$(LEC_C1_RTL)),$(RTL_FILES),$(C1_RTL))

lec_c1: $(LEC_C1)/result.txt

$(LEC_C1)/result.txt: tools/eqcheck_reset.yaml build/c1/$(TOP).odb $(C1_RTL) tools/eqcheck.yaml scripts/remove_ports.py eco/strip_spares.py \
                      eco/swap_pins.py
	rm -rf $(LEC_C1) && mkdir -p $(LEC_C1)/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(LEC_C1_DIR)/inputs/ref.v $(LEC_C1_REF) > $(LEC_C1)/ref.log 2>&1
	python3 eco/strip_spares.py build/c1/$(TOP).v $(LEC_C1)/spareless.v
	$(if $(filter swapped,$(LEC_C1_NETLIST)), \
	    python3 eco/swap_pins.py $(LEC_C1)/spareless.v $(LEC_C1)/compared.v \
	        --inst $(word 1,$(LEC_C1_SWAP)) --pins $(wordlist 2,3,$(LEC_C1_SWAP)), \
	    cp $(LEC_C1)/spareless.v $(LEC_C1)/compared.v)
	python3 scripts/remove_ports.py $(LEC_C1)/compared.v $(LEC_C1_DIR)/inputs/net.v scan_out
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e '/^hints:/d' \
	    -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(FINAL_LIBS)))|g' tools/eqcheck.yaml > $(LEC_C1_DIR)/job.yaml
	$(if $(filter yes,$(LEC_C1_FROM_RESET)), \
	    sed -i '/^mode:/d' $(LEC_C1_DIR)/job.yaml && cat tools/eqcheck_reset.yaml >> $(LEC_C1_DIR)/job.yaml)
	$(if $(filter swapped,$(LEC_C1_NETLIST)), \
	    (cd $(LEC_C1_DIR) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" > exit.txt; }); \
	    grep -m1 "Verdict:" $(LEC_C1_DIR)/eqcheck.log > $@.new || { tail -5 $(LEC_C1_DIR)/eqcheck.log; exit 1; }; \
	    cat $(LEC_C1_DIR)/exit.txt >> $@.new; \
	    grep -q "exit 1" $@.new || { echo "lec_c1: the swapped copy gave no counterexample"; cat $@.new; exit 1; }; \
	    grep -o '"why": *"[^"]*"' $(LEC_C1_DIR)/eqcheck_report.json >> $@.new; \
	    mv $@.new $@; cat $@, \
	    cd $(LEC_C1_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }; \
	    grep -m1 "Verdict:" $(LEC_C1_DIR)/eqcheck.log | tee $(abspath $@))

.PHONY: lec_c1
