#!/usr/bin/env bash
# Memory BIST runs of the top-level testbench on a netlist, in poppy: tools/mbist_gates.sh NETLIST
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-}
[ -f "$netlist" ] || { echo "FAIL: no netlist ${netlist:-given}"; exit 1; }
command -v poppy >/dev/null || { echo "FAIL: poppy not found"; exit 1; }
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# The testbench runs from the project root, as sign-off runs it, and reads
# the cases of its own source tree from there; every other path is a full one
netlist=$(realpath -sm "$netlist")
source_tree=$(realpath -sm "${CHECKS_SRC:-.}")
[ -d "$source_tree/tests/cases" ] || { echo "FAIL: no cases in $source_tree/tests/cases"; exit 1; }
folder=$(realpath -sm "${CHECKS_DIR:-build/checks}")/mbist
mkdir -p "$folder"

python3 scripts/gate_models.py --netlist "$netlist" --kit "$platform/verilog/stdcell" --out "$folder/cells.v"
printf '%s\n' "$folder/cells.v" "$netlist" "$source_tree"/tb/models/*.sv "$source_tree/tb/tavistock_tb.sv" \
    > "$folder/files.f"

# The clean run must pass BIST, and the runs with a stuck bit must see it fail
declare -A runs=(
    [mbist]="+test=mbist"
    [mbist_anchor]="+test=mbist +stuck_macro=u_anchor_1"
    [mbist_src]="+test=mbist +stuck_macro=u_src"
)
failed=0
for name in mbist mbist_anchor mbist_src; do
    log="$folder/$name.log"
    status=0
    start=$(date +%s)
    # shellcheck disable=SC2086
    (cd "$root" && exec timeout 600 poppy sim -f "$folder/files.f" --top tavistock_tb \
        --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" -nospecify ${runs[$name]} +period_ns=1) \
        > "$log" 2>&1 || status=$?
    last=$(grep -v -e '^FIGURE ' -e '^\s*$' -e 'warning' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
        grep -e '^ERROR' -e 'BENCH FAIL' "$log" | head -5 || true
    fi
    echo "$name ${runs[$name]}: $verdict, $(( $(date +%s) - start )) s, log $log"
done
echo "$(( 3 - failed )) passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "FAIL: memory BIST on the netlist"
    exit 1
fi
echo "PASS: memory BIST on the netlist"
