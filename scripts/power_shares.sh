#!/usr/bin/env bash
# Idle and quarter-load standard-cell power as shares of full load, from netlist runs of the testbench
# Usage: scripts/power_shares.sh BENCH NETLIST SPEF SDC PERIOD_NS IDLE_MAX_PCT QUARTER_MAX_PCT LIBERTY...
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [ $# -lt 8 ]; then
    echo "usage: scripts/power_shares.sh BENCH NETLIST SPEF SDC PERIOD_NS IDLE_MAX_PCT QUARTER_MAX_PCT LIBERTY..."
    exit 2
fi
bench=$(realpath -sm "$1")
netlist=$2
spef=$3
sdc=$4
period_ns=$5
idle_max=$6
quarter_max=$7
shift 7
liberty="$*"
for file in "$bench" "$netlist" "$spef" "$sdc" $liberty; do
    [ -r "$file" ] || { echo "FAIL: cannot read $file"; exit 1; }
done
command -v sta >/dev/null || { echo "FAIL: sta not found"; exit 1; }

# The bench's clock and the constraints' clk must agree, since the timer
# takes the period from the SDC (in ps) wherever the dump leaves a gap
sdc_period=$(awk '$1 == "create_clock" && / -name clk / {
    for (i = 2; i < NF; i++) if ($i == "-period") print $(i + 1) }' "$sdc")
if ! [[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ && "$sdc_period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL: no clock period to compare (bench '${period_ns}' ns, clk in $sdc '${sdc_period}')"
    exit 1
fi
if ! awk -v bench="$period_ns" -v sdc="$sdc_period" 'BEGIN {
    difference = bench * 1000 - sdc; exit !(sdc > 0 && difference * difference <= (1e-3 * sdc) ^ 2) }'; then
    echo "FAIL: the bench runs clk at $period_ns ns, $sdc gives $sdc_period ps"
    exit 1
fi
echo "clk at $period_ns ns, $sdc_period ps in $sdc"

# At most THREADS runs or timer sessions at a time
slots=${THREADS:-3}
[[ "$slots" =~ ^[1-9][0-9]*$ ]] || { echo "FAIL: THREADS '$slots' is not a count"; exit 1; }
running=0
take_slot() {
    if [ "$running" -ge "$slots" ]; then
        wait -n || true
        running=$((running - 1))
    fi
    running=$((running + 1))
}

# The bench runs from the project root, as sign-off runs it, and reads the
# cases of its own source tree from there; it writes by full paths
source_tree=$(realpath -sm "${CHECKS_SRC:-.}")
[ -d "$source_tree/tests/cases" ] || { echo "FAIL: no cases in $source_tree/tests/cases"; exit 1; }
folder=$(realpath -sm "${CHECKS_DIR:-build/checks}")/power
mkdir -p "$folder"
runs=(workload quarter idle)
seeds="+verilator+seed+1 +verilator+rand+reset+2"

# A run's window, from its FIGURE lines: window LOG RUN
window() {
    local start end
    start=$(awk -v name="FIGURE $2_start_ns" 'index($0, name " ") == 1 {print $3}' "$1")
    end=$(awk -v name="FIGURE $2_end_ns" 'index($0, name " ") == 1 {print $3}' "$1")
    if ! [[ "$start" =~ ^[0-9]+(\.[0-9]+)?$ && "$end" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
        echo "FAIL: no window in $1 (start '${start}', end '${end}')" >&2
        return 1
    fi
    echo "$start $end"
}

# Each run once as the testbench judges it, which also gives its window
for run in "${runs[@]}"; do
    take_slot
    # shellcheck disable=SC2086
    (cd "$root" && exec "$bench" $seeds "+test=$run" "+period_ns=$period_ns") > "$folder/run.$run.log" 2>&1 &
done
wait
running=0
for run in "${runs[@]}"; do
    log="$folder/run.$run.log"
    last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' "$log" | tail -1)
    if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        echo "FAIL: the $run run fails on the netlist, see $log"
        exit 1
    fi
    window "$log" "$run" > "$folder/window.$run"
done

# The same runs again, dumping the core inside the window
for run in "${runs[@]}"; do
    read -r start end < "$folder/window.$run"
    rm -f "$folder/$run.vcd"
    take_slot
    # shellcheck disable=SC2086
    (cd "$root" && exec "$bench" $seeds "+test=$run" "+period_ns=$period_ns" "+dump_file=$folder/$run.vcd" \
        "+dump_from_ns=$start" "+dump_to_ns=$end") > "$folder/dump.$run.log" 2>&1 &
done
wait
running=0
for run in "${runs[@]}"; do
    log="$folder/dump.$run.log"
    read -r start end < "$folder/window.$run"
    from=$(awk '$1 == "DUMP" && $2 == "from" {print $3}' "$log")
    if ! grep -q '^DUMP to' "$log" || [ "$(printf '%.3f' "$start")" != "$from" ] || [ ! -s "$folder/$run.vcd" ]; then
        echo "FAIL: the dump of the $run window did not complete as in its judged run, see $log"
        exit 1
    fi
    echo "$run: window $start to $end ns, $(du -m "$folder/$run.vcd" | cut -f1) MB of activity"
done

# Power of each window
for run in "${runs[@]}"; do
    take_slot
    LIBERTY="$liberty" NETLIST="$netlist" SPEF="$spef" SDC="$sdc" VCD="$folder/$run.vcd" \
        SCOPE=power_top/bench/dut MIN_ANNOTATED_PCT=95 \
        sta -no_init -no_splash -exit scripts/power_report.tcl > "$folder/power.$run.log" 2>&1 &
done
wait
declare -A power
for run in "${runs[@]}"; do
    log="$folder/power.$run.log"
    line=$(grep '^POWER ' "$log" || true)
    grep '^annotated pins' "$log" | sed "s/^/$run: /" || true
    if [ -z "$line" ] || grep -q '^FAIL' "$log"; then
        grep '^FAIL' "$log" || tail -5 "$log"
        echo "FAIL: no power for the $run window, see $log"
        exit 1
    fi
    power[$run]=$(echo "$line" | awk '{print $3}')
    echo "$run: $line"
    [ -n "${KEEP_VCD:-}" ] || rm -f "$folder/$run.vcd"
done

# Shares of full load
python3 - "${power[workload]}" "${power[quarter]}" "${power[idle]}" "$idle_max" "$quarter_max" <<'EOF'
import sys
full, quarter, idle, idle_max, quarter_max = (float(value) for value in sys.argv[1:])
if full <= 0:
    sys.exit("FAIL: full-load power is not positive")
idle_share = 100 * idle / full
quarter_share = 100 * quarter / full
print(f"standard-cell power: full load {full:.3f} mW, quarter load {quarter:.3f} mW, idle {idle:.3f} mW")
print(f"FIGURE idle_share_pct {idle_share:.2f}")
print(f"FIGURE quarter_share_pct {quarter_share:.2f}")
failed = []
if idle_share > idle_max:
    failed.append(f"idle share {idle_share:.2f}% above the specification's {idle_max:g}%")
if quarter_share > quarter_max:
    failed.append(f"quarter share {quarter_share:.2f}% above the specification's {quarter_max:g}%")
if failed:
    sys.exit("FAIL: " + "; ".join(failed))
print(f"PASS: idle {idle_share:.2f}% (at most {idle_max:g}%), quarter {quarter_share:.2f}% (at most {quarter_max:g}%)")
EOF
