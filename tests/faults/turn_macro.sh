#!/usr/bin/env bash
# Runs turn_macro.tcl on the floorplan and placed databases of a layout
# Usage: tests/faults/turn_macro.sh [RESULTS_DIR], 1.0's results by default
set -euo pipefail

results=${1:-build/flow/results/asap7/tavistock/base}

# The router's executable comes from the make include in tools/, so the
# session is started through make
for stage in 2_floorplan 3_place; do
    [ -r "$results/$stage.odb" ] || { echo "fault: cannot read $results/$stage.odb"; exit 1; }
    FAULT_DB=$results/$stage.odb \
        make --no-print-directory NUM_CORES=1 --eval 'turn-macro: ; $(call pnr_run,tests/faults/turn_macro.tcl)' turn-macro
done
