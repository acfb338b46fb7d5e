# ======================================================================
# ci.mk    the test command of continuous integration
# ======================================================================

ci:
	bash scripts/ci.sh

.PHONY: ci
