# ======================================================================
# c3.mk    equivalence of C3's ECO trial, by the tools of tools.mk
# ======================================================================

# ----------------------------------------------------------------------
# Equivalence of C3's netlist and the patched RTL, scan held off
# ----------------------------------------------------------------------

# C3's netlist comes from the setup repair of its layout (build/c3/fix).
# LEC_C3_LAYOUT=build/c3/gemv_slice checks the netlist of the ECO trial on
# C1 (make c3-eco) instead, whose C1 spare cells, with open outputs, are
# left out of the compared copy. LEC_C3_RTL=c1 proves it against
# C1's patched RTL instead, which must fail, in a folder of its own.
# LEC_C3_NETLIST=swapped compares a copy whose patch gate LEC_C3_SWAP has
# two inputs traded, which must fail with a counterexample. That check
# starts from the reset (eqcheck_reset.yaml), as LEC_C3_FROM_RESET=yes does
# for the netlist as it stands.
LEC_C3_LAYOUT  ?= build/c3/fix/$(TOP)
LEC_C3_RTL     ?= patched
LEC_C3_NETLIST ?= final
LEC_C3_SWAP    ?= c3_eco_g0 A1 B1
LEC_C3_FROM_RESET ?= $(if $(filter swapped,$(LEC_C3_NETLIST)),yes,no)
LEC_C3_NAME    := lec_$(LEC_C3_RTL)$(if $(filter swapped,$(LEC_C3_NETLIST)),_swapped)$(if $(filter yes,$(LEC_C3_FROM_RESET)),_reset)
LEC_C3         := build/c3/$(LEC_C3_NAME)
LEC_C3_DIR      = $(realpath build/c3)/$(LEC_C3_NAME)
LEC_C3_REF      = $(if $(filter c1,$(LEC_C3_RTL)),$(C1_RTL),$(C3_RTL))

lec_c3: $(LEC_C3)/result.txt

$(LEC_C3)/result.txt: tools/eqcheck_reset.yaml $(LEC_C3_LAYOUT).odb $(C3_RTL) tools/eqcheck.yaml scripts/remove_ports.py eco/strip_spares.py \
                      eco/swap_pins.py
	rm -rf $(LEC_C3) && mkdir -p $(LEC_C3)/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(LEC_C3_DIR)/inputs/ref.v $(LEC_C3_REF) > $(LEC_C3)/ref.log 2>&1
	$(if $(filter build/c3/$(TOP),$(LEC_C3_LAYOUT)),python3 eco/strip_spares.py,cp) $(LEC_C3_LAYOUT).v $(LEC_C3)/spareless.v
	$(if $(filter swapped,$(LEC_C3_NETLIST)), \
	    python3 eco/swap_pins.py $(LEC_C3)/spareless.v $(LEC_C3)/compared.v \
	        --inst $(word 1,$(LEC_C3_SWAP)) --pins $(wordlist 2,3,$(LEC_C3_SWAP)), \
	    cp $(LEC_C3)/spareless.v $(LEC_C3)/compared.v)
	python3 scripts/remove_ports.py $(LEC_C3)/compared.v $(LEC_C3_DIR)/inputs/net.v scan_out
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e '/^hints:/d' \
	    -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(FINAL_LIBS)))|g' tools/eqcheck.yaml > $(LEC_C3_DIR)/job.yaml
	$(if $(filter yes,$(LEC_C3_FROM_RESET)), \
	    sed -i '/^mode:/d' $(LEC_C3_DIR)/job.yaml && cat tools/eqcheck_reset.yaml >> $(LEC_C3_DIR)/job.yaml)
	$(if $(filter swapped,$(LEC_C3_NETLIST)), \
	    (cd $(LEC_C3_DIR) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" > exit.txt; }); \
	    grep -m1 "Verdict:" $(LEC_C3_DIR)/eqcheck.log > $@.new || { tail -5 $(LEC_C3_DIR)/eqcheck.log; exit 1; }; \
	    cat $(LEC_C3_DIR)/exit.txt >> $@.new; \
	    grep -q "exit 1" $@.new || { echo "lec_c3: the swapped copy gave no counterexample"; cat $@.new; exit 1; }; \
	    grep -o '"why": *"[^"]*"' $(LEC_C3_DIR)/eqcheck_report.json >> $@.new; \
	    mv $@.new $@; cat $@, \
	    cd $(LEC_C3_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }; \
	    grep -m1 "Verdict:" $(LEC_C3_DIR)/eqcheck.log | tee $(abspath $@))

.PHONY: lec_c3
