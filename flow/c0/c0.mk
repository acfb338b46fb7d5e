# ======================================================================
# c0.mk    revision C0: build, equivalence and own checks
# ======================================================================

# C0 is the flow of the Makefile with REV=c0: its settings, scripts and
# constraints are those that flow/c0/config.mk names, and its stages, with
# their stamps, stand under build/c0. A0's stage inputs are left as they
# are, so A0's stamps do not change with C0.
C0_FINAL := $(if $(filter c3,$(REV)),build/c3/flow/final,build/c0/final)

c0:
	$(MAKE) --no-print-directory REV=c0 gds

# Synthesized and routed netlists of C0 against the RTL
lec-c0:
	$(MAKE) --no-print-directory REV=c0 lec lec_final

# ----------------------------------------------------------------------
# Own checks of C0
# ----------------------------------------------------------------------

# The checks of A0 run on C0's layout, constraints and sign-off report,
# and beside them the floorplan and scan targets at C0's settings, the pin
# order against A0's table, and the feed points of the sign-off
# configuration against C0's layout. Every check runs, also after one has
# failed.
C0_OWN_CHECKS ?= own-checks check_floorplan check-pin-order check-feeds

own-checks-c0:
	@status=0; \
	for check in $(C0_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory REV=c0 $$check || { status=1; echo "own-checks-c0: $$check failed"; }; \
	done; \
	echo "own-checks-c0: $$( [ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# C0's pin table, generated from its final DEF, must equal the committed
# one, and its pins must stand on each edge in A0's order
C0_RUN ?= r22

check-pin-order:
	@mkdir -p $(CHECKS)
	python3 scripts/pin_order.py $(C0_FINAL)/$(TOP).def --run $(C0_RUN) --out $(CHECKS)/pin_order_c0.csv \
	    --same-order-as doc/pin_order.csv
	@cmp -s $(CHECKS)/pin_order_c0.csv doc/pin_order_c0.csv \
	    || { echo "check-pin-order: the table differs from doc/pin_order_c0.csv"; exit 1; }

# The feed points under the top level's M8 straps, which the sign-off
# configuration lists, are those of C0's M7 straps
FEED_PITCH := 21.6
FEED_FIRST := 7.56

c0-feeds:
	@python3 flow/feeds.py $(C0_FINAL)/$(TOP).def --pitch $(FEED_PITCH) --first $(FEED_FIRST)

check-feeds:
	@mkdir -p $(CHECKS)
	@python3 flow/feeds.py $(C0_FINAL)/$(TOP).def --pitch $(FEED_PITCH) --first $(FEED_FIRST) > $(CHECKS)/feeds.txt
	@sed -n '/^sources\.VDD = \[/,/^]$$/p;/^sources\.VSS = \[/,/^]$$/p' $(SIGNOFF_CONFIG) > $(CHECKS)/feeds_toml.txt
	@test -s $(CHECKS)/feeds.txt || { echo "check-feeds: no feed points from $(C0_FINAL)/$(TOP).def"; exit 1; }
	@diff -q $(CHECKS)/feeds.txt $(CHECKS)/feeds_toml.txt > /dev/null \
	    && echo "check-feeds: $$(grep -o '"M7"' $(CHECKS)/feeds.txt | wc -l) feed points equal to $(SIGNOFF_CONFIG)" \
	    || { echo "check-feeds: the feed points of $(SIGNOFF_CONFIG) differ from the layout's (make c0-feeds)"; exit 1; }

.PHONY: c0 lec-c0 own-checks-c0 check-pin-order c0-feeds check-feeds
