#!/bin/sh
# ----------------------------------------------------------------------
# fourstate_sim.sh    four-state simulation hook for a file list and top
# ----------------------------------------------------------------------

set -eu
exec poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --seed 1
