#!/usr/bin/env bash
# Scan shift through every chain of a netlist, in poppy: tools/scan_shift.sh NETLIST CHAIN_REPORT
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-}
report=${2:-}
[ -f "$netlist" ] || { echo "FAIL: no netlist ${netlist:-given}"; exit 1; }
[ -f "$report" ] || { echo "FAIL: no chain report ${report:-given}"; exit 1; }
command -v poppy >/dev/null || { echo "FAIL: poppy not found"; exit 1; }
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
source_tree=$(realpath -sm "${CHECKS_SRC:-.}")
folder=$(realpath -sm "${CHECKS_DIR:-build/checks}")/scan
mkdir -p "$folder"

# Chains, lengths and polarities from the netlist
python3 scripts/scan_chains.py --netlist "$netlist" --report "$report" --chains 16 --out "$folder/chains.args" \
    --lef "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef "$platform"/lef/{fakeram_256x64,fakeram_256x128,fakeregfile_64x64}.lef

# The kit's own cell models, four-state
python3 scripts/gate_models.py --netlist "$netlist" --kit "$platform/verilog/stdcell" --out "$folder/cells.v"
printf '%s\n' "$folder/cells.v" "$netlist" "$source_tree"/tb/models/*.sv "$source_tree/tests/scan/scan_top.sv" \
    > "$folder/files.f"

log="$folder/shift.log"
status=0
start=$(date +%s)
# shellcheck disable=SC2046
timeout 1200 poppy sim -f "$folder/files.f" --top scan_top --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
    -nospecify $(cat "$folder/chains.args") > "$log" 2>&1 || status=$?
echo "scan shift: $(( $(date +%s) - start )) s, log $log"
grep -e '^ERROR' -e '^chain' -e 'SCAN' "$log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log" || grep -q 'SCAN FAIL' "$log"; then
    echo "FAIL: scan shift (exit $status)"
    exit 1
fi
echo "PASS: scan shift through 16 chains"
