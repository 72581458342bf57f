#!/usr/bin/env bash
# One run of the top-level testbench in Poppy, four-state: tools/bench_poppy.sh +test=NAME [+PLUSARG ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
folder=build/bench/poppy
mkdir -p "$folder"

{
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
    ls tb/models/*.sv
    echo tb/cell_models.sv
    echo tb/tavistock_tb.sv
} > "$folder/files.f"

name=$(echo "$*" | tr -c 'A-Za-z0-9=_\n' '_' | sed 's/^_*//')
log="$folder/run.${name:-default}.log"
status=0
poppy sim -f "$folder/files.f" --top tavistock_tb --threads "${THREADS:-3}" "$@" +period_ns=1 > "$log" 2>&1 || status=$?
grep -e '^FIGURE' -e '^ERROR' -e '^BENCH' "$log" || true
last=$(grep -v -e '^FIGURE ' -e '^\s*$' "$log" | grep -v -e '^- ' -e 'warning:' | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL, see $log"
    exit 1
fi
