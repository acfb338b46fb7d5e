# ======================================================================
# c2.mk    equivalence of C2's netlist, by the tools of tools.mk
# ======================================================================

# ----------------------------------------------------------------------
# Equivalence of C2's netlist and the C2-patched RTL, scan held off
# ----------------------------------------------------------------------

# Unused spares are left out of the compared copy, and a used spare flop
# takes its register's name from the map. LEC_C2_NETLIST=swapped
# compares a copy whose used spare LEC_C2_SWAP has two inputs traded,
# which must fail with a counterexample, in a folder of its own. That
# check starts from the reset (eqcheck_reset.yaml), as
# LEC_C2_FROM_RESET=yes does for the netlist as it stands.
LEC_C2_NETLIST ?= final
LEC_C2_SWAP    ?= c1_spare_5_22 A1 B
LEC_C2_FROM_RESET ?= $(if $(filter swapped,$(LEC_C2_NETLIST)),yes,no)
LEC_C2_NAME    := lec_$(LEC_C2_NETLIST)$(if $(filter yes,$(LEC_C2_FROM_RESET)),_reset)
LEC_C2         := build/c2/$(LEC_C2_NAME)
LEC_C2_DIR      = $(realpath build/c2)/$(LEC_C2_NAME)

lec_c2: $(LEC_C2)/result.txt

$(LEC_C2)/result.txt: tools/eqcheck_reset.yaml build/c2/$(TOP).odb $(C2_RTL) tools/eqcheck.yaml scripts/remove_ports.py eco/strip_spares.py \
                      eco/swap_pins.py eco/name_spare_flops.py
	rm -rf $(LEC_C2) && mkdir -p $(LEC_C2)/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(LEC_C2_DIR)/inputs/ref.v $(C2_RTL) > $(LEC_C2)/ref.log 2>&1
	python3 eco/strip_spares.py build/c2/$(TOP).v $(LEC_C2)/stripped.v
	python3 eco/name_spare_flops.py $(LEC_C2)/stripped.v $(LEC_C2)/spareless.v --map build/c2/map/map.rpt
	$(if $(filter swapped,$(LEC_C2_NETLIST)), \
	    python3 eco/swap_pins.py $(LEC_C2)/spareless.v $(LEC_C2)/compared.v \
	        --inst $(word 1,$(LEC_C2_SWAP)) --pins $(wordlist 2,3,$(LEC_C2_SWAP)), \
	    cp $(LEC_C2)/spareless.v $(LEC_C2)/compared.v)
	python3 scripts/remove_ports.py $(LEC_C2)/compared.v $(LEC_C2_DIR)/inputs/net.v scan_out
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e '/^hints:/d' \
	    -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(FINAL_LIBS)))|g' tools/eqcheck.yaml > $(LEC_C2_DIR)/job.yaml
	$(if $(filter yes,$(LEC_C2_FROM_RESET)), \
	    sed -i '/^mode:/d' $(LEC_C2_DIR)/job.yaml && cat tools/eqcheck_reset.yaml >> $(LEC_C2_DIR)/job.yaml)
	(cd $(LEC_C2_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" > $(LEC_C2_DIR)/exit.txt)
	grep -m1 "Verdict:" $(LEC_C2_DIR)/eqcheck.log > $@.new || { tail -5 $(LEC_C2_DIR)/eqcheck.log; exit 1; }
	cat $(LEC_C2_DIR)/exit.txt >> $@.new
	$(if $(filter swapped,$(LEC_C2_NETLIST)), \
	    grep -q "exit 1" $@.new || { echo "lec_c2: the swapped copy gave no counterexample"; cat $@.new; exit 1; }; \
	    grep -o '"why": *"[^"]*"' $(LEC_C2_DIR)/eqcheck_report.json >> $@.new, \
	    grep -q "exit 0" $@.new || { cat $@.new; exit 1; })
	mv $@.new $@
	cat $@

.PHONY: lec_c2
