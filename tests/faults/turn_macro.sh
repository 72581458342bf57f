#!/usr/bin/env bash
# Runs turn_macro.tcl on the floorplan and placed databases
set -euo pipefail

# The router's executable comes from the make include in tools/, so the
# session is started through make
for stage in 2_floorplan 3_place; do
    FAULT_DB=build/flow/results/asap7/tavistock/base/$stage.odb \
        make --no-print-directory NUM_CORES=1 --eval 'turn-macro: ; $(call pnr_run,tests/faults/turn_macro.tcl)' turn-macro
done
