#!/usr/bin/env bash
# Build the top-level testbench once with Verilator and run every run; any failing run fails the script.
# Usage: scripts/sim_bench.sh [RUN ...], a run being one of the names below (default: all of them)
# Another level gives its design description, source tree, clock period and
# build folder: BENCH_DESIGN, BENCH_SRC, BENCH_PERIOD_NS, BENCH_BUILD
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
design=${BENCH_DESIGN:-design.json}
source_tree=${BENCH_SRC:-.}
period_ns=${BENCH_PERIOD_NS:-1}
threads=${THREADS:-3}

declare -A runs=(
    [workload]="+test=workload"
    [quarter]="+test=quarter"
    [idle]="+test=idle"
    [latency]="+test=latency"
    [stalls]="+test=stalls"
    [edges]="+test=edges"
    [direct]="+test=direct"
    [regs]="+test=regs"
    [mbist]="+test=mbist"
    [mbist_anchor]="+test=mbist +stuck_macro=u_anchor_1"
    [mbist_all]="+test=mbist +stuck_macro=u_"
    [resets]="+test=resets"
)
order=(workload quarter idle latency stalls edges direct regs mbist mbist_anchor mbist_all resets)
if [ $# -gt 0 ]; then
    order=("$@")
fi
for name in "${order[@]}"; do
    [ -n "${runs[$name]:-}" ] || { echo "unknown run $name"; exit 2; }
done

# The design description's runs, as sign-off takes them: each must be one of
# the runs above, and a plusarg that it adds (such as +reg_period_ns) is added
# to that run here too
extras=$(python3 - "$design" "${runs[@]}" <<'PY'
import json
import sys

bench = json.load(open(sys.argv[1]))["bench"]["plusargs"]
known = {" ".join(sorted(run.split())) for run in sys.argv[2:]}
for entry in bench:
    words = entry.split()
    base = [w for w in words if w.startswith(("+test=", "+stuck_macro="))]
    extra = [w for w in words if w not in base]
    key = " ".join(sorted(base))
    if key not in known:
        sys.exit(f"FAIL: the design description's run '{entry}' is not a run of this script")
    if extra:
        print(f"{key}\t{' '.join(extra)}")
PY
) || { echo "$extras"; exit 2; }
for name in "${!runs[@]}"; do
    key=$(tr ' ' '\n' <<< "${runs[$name]}" | LC_ALL=C sort | tr '\n' ' ' | sed 's/ $//')
    extra=$(awk -F '\t' -v key="$key" '$1 == key { print $2 }' <<< "$extras")
    if [ -n "$extra" ]; then
        runs[$name]="${runs[$name]} $extra"
    fi
done

# Build
mkdir -p "$build"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --x-initial unique --x-assign unique -j "$threads" --Mdir "$build/obj" -o bench \
    --top-module tavistock_tb $rtl "$source_tree"/tb/models/*.sv "$source_tree/tb/cell_models.sv" "$source_tree/tb/tavistock_tb.sv" \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Runs, judged as sign-off does: the last line is BENCH PASS and nothing failed
failed=0
for name in "${order[@]}"; do
    log="$build/run.$name.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 ${runs[$name]} "+period_ns=$period_ns" > "$log" 2>&1 || true
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-12s %s %6d ms  %s\n' "$name" "$verdict" "$milliseconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$(( ${#order[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
