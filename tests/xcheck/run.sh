#!/bin/sh
# ----------------------------------------------------------------------
# run.sh    four-state check of the slice's control outputs
# ----------------------------------------------------------------------

# The four-state simulator is reached through the hook in tools/, which
# takes a file list and a top module. An RTL folder given as the first
# argument replaces rtl/ in the file list, and DESIGN names another
# design description than design.json.
set -eu
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
simulate=${FOURSTATE_SIM:-tools/fourstate_sim.sh}
build=build/tb/xcheck
mkdir -p "$build"

if [ ! -x "$simulate" ]; then
    echo "xcheck: no four-state simulator hook at $simulate"
    exit 1
fi

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "${DESIGN:-design.json}" \
    | sed "s#^rtl/#$rtl_dir/#" > "$build/files.f"
ls tb/models/*.sv >> "$build/files.f"
echo tests/xcheck/xcheck_tb.sv >> "$build/files.f"

status=0
"$simulate" "$build/files.f" xcheck_tb > "$build/xcheck.log" 2>&1 || status=$?
grep -E '^XCHECK' "$build/xcheck.log" || true

if [ "$status" -ne 0 ] || grep -q '^XCHECK FAIL' "$build/xcheck.log" \
       || ! grep -q '^XCHECK PASS' "$build/xcheck.log"; then
    echo "xcheck: failed, see $build/xcheck.log"
    exit 1
fi
echo "xcheck: passed"
