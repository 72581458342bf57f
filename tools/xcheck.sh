#!/usr/bin/env bash
# Four-state reset check in poppy: tools/xcheck.sh rtl | netlist NETLIST
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kind=${1:-}
source_tree=$(realpath -sm "${CHECKS_SRC:-.}")
folder=$(realpath -sm "${CHECKS_DIR:-build/checks}")/xcheck
mkdir -p "$folder"
command -v poppy >/dev/null || { echo "FAIL: poppy not found"; exit 1; }

files="$folder/$kind.f"
options=()
case "$kind" in
    rtl)
        # The list's paths are taken from the project's root, and must lie in the source tree
        python3 - "$source_tree" > "$files" <<'PYTHON'
import json
import os
import sys

tree = os.path.realpath(sys.argv[1])
try:
    with open(os.path.join(tree, "design.json")) as stream:
        files = json.load(stream)["files"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL: no RTL file list in {tree}/design.json: {error}")
outside = [name for name in files if os.path.commonpath([tree, os.path.realpath(name)]) != tree]
if not files:
    sys.exit(f"FAIL: no RTL files in {tree}/design.json")
if outside:
    sys.exit(f"FAIL: {len(outside)} RTL files of {tree}/design.json lie outside that tree, such as {outside[0]}")
print("\n".join(files))
PYTHON
        echo "$source_tree/tb/cell_models.sv" >> "$files"
        ;;
    netlist)
        netlist=${2:-}
        [ -f "$netlist" ] || { echo "FAIL: no netlist ${netlist:-given}"; exit 1; }
        platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
        # The kit's own cell models, with their tables in four states
        python3 scripts/gate_models.py --netlist "$netlist" --kit "$platform/verilog/stdcell" --out "$folder/cells.v"
        printf '%s\n' "$folder/cells.v" "$netlist" > "$files"
        options=(-nospecify)
        ;;
    *)
        echo "usage: tools/xcheck.sh rtl | netlist NETLIST"
        exit 2
        ;;
esac
ls "$source_tree"/tb/models/*.sv >> "$files"
echo "$source_tree/tests/xcheck/xcheck_top.sv" >> "$files"

# Registers start unknown (the simulator's default); the run ends by itself
log="$folder/$kind.log"
status=0
start=$(date +%s)
timeout 1200 poppy sim -f "$files" --top xcheck_top --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
    "${options[@]}" > "$log" 2>&1 || status=$?
echo "xcheck $kind: $(( $(date +%s) - start )) s, log $log"
grep -e '^ERROR' -e 'XCHECK' "$log" | head -25 || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log" || grep -q 'XCHECK FAIL' "$log"; then
    echo "FAIL: four-state reset check on the $kind (exit $status)"
    exit 1
fi
echo "PASS: four-state reset check on the $kind"
