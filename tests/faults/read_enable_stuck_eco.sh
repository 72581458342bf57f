#!/usr/bin/env bash
# Plants read_enable_stuck.patch in the ECO's source tree and synthesizes that tree into the ECO's netlist
set -euo pipefail

patch build/eco/src/rtl/interp_read.sv tests/faults/read_enable_stuck.patch

# The flow's synthesis rule, pointed at the patched tree and the ECO's folder
make --no-print-directory synth SYNTH_DIR="$PWD/build/eco/synth" SYNTH_SOURCES="$(echo "$PWD"/build/eco/src/rtl/*.sv)"
