#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh    continuous integration steps of the GEMV slice
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

LAST_STAGE=${LAST_STAGE:-final}
THREADS=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($((SECONDS - started)) s)"
        tail -n 30 "$log_dir/$name.log"
    fi
}

# Packages
install_packages() {
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq imagemagick patch
    python3 -m pip install --quiet --disable-pip-version-check pytest
}
step install install_packages

# Model, bench, coverage and mutants
step model python3 -m pytest -q tests/model
step function signoff run signoff/gemv_slice.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/function -j "$THREADS"
step lanes python3 tests/lanes/run.py
step xcheck sh tests/xcheck/run.sh
step latency make check-latency

# C1's patched RTL, model and bench. Its ECO runs in make signoff, since
# with it CI would take about 45 minutes.
step c1_sources make c1-src
step c1_function signoff run signoff/gemv_slice_c1.toml --only lock,design,bench --out build/ci/c1_function

# C2's patched RTL, model and bench, whose metal-only ECO on C1 runs in
# make signoff for the same reason
step c2_sources make c2-src
step c2_function signoff run signoff/gemv_slice_c2.toml --only lock,design,bench --out build/ci/c2_function

# C3's patched RTL, model and bench, whose ECO on C1 runs in make signoff
step c3_sources make c3-src
step c3_function signoff run signoff/gemv_slice_c3.toml --only lock,design,bench --out build/ci/c3_function

# Flow at full size, through detailed routing
step flow make "$LAST_STAGE" THREADS="$THREADS"
step flow_gate python3 scripts/flow_gate.py build/flow/final/summary.rpt \
    build/flow/route/route.rpt signoff/pending
step early make early THREADS="$THREADS"
step floorplan_targets make check_floorplan
step equivalence make lec THREADS="$THREADS"
step equivalence_routed make lec_final THREADS="$THREADS"
step scan make check-scan
step vt_share make check-vt
step hold_buffers make check-hold-buffers
step clock_slew make check-clock-slew

# B0's ECO on the routed layout, its gate, equivalence and own checks. The
# IR share needs a sign-off report of B0, which CI does not run.
step b0 make b0 THREADS="$THREADS"
step b0_gate make b0-gate
step b0_equivalence make lec_b0 THREADS="$THREADS"
step b0_own_checks make own-checks-b0 \
    B0_OWN_CHECKS="check-scan check-vt check-hold-buffers check-clock-slew check-grid-b0"

# C0's flow on its own outline, its gate, early sign-off, floorplan
# targets, equivalence and the checks that need no sign-off report
step c0 make c0
step c0_gate python3 scripts/flow_gate.py --revision c0 build/c0/final/summary.rpt \
    build/c0/route/route.rpt signoff/pending
step c0_early make REV=c0 early
step c0_floorplan_targets make REV=c0 check_floorplan
step c0_equivalence make lec-c0
step c0_own_checks make own-checks-c0 \
    C0_OWN_CHECKS="check-pin-order check-feeds check-scan check-vt check-hold-buffers check-clock-slew"

# C3's flow on C0's outline from its patched RTL, with the same gate,
# early sign-off, floorplan targets, equivalence and own checks
C3_LAYOUT_ARGS="REV=c3 DESIGN=build/c3/src/design.json"
step c3 make c3
step c3_gate python3 scripts/flow_gate.py --revision c3 build/c3/fix/summary.rpt \
    build/c3/flow/route/route.rpt signoff/pending
step c3_early make $C3_LAYOUT_ARGS early
step c3_floorplan_targets make $C3_LAYOUT_ARGS check_floorplan
step c3_equivalence make $C3_LAYOUT_ARGS lec lec_final
step c3_own_checks make own-checks-c3 \
    C3_OWN_CHECKS="check-scan check-vt check-hold-buffers check-clock-slew check-pin-order-c3"

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
