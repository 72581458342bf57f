#!/usr/bin/env bash
# Debian packages that the project's own scripts use. The EDA tools and the
# process kit come with the machine; their absence stops the run here.
set -euo pipefail

packages=(make python3 tcl coreutils)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

for tool in signoff verilator yosys sby openroad klayout; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ] || { echo "missing ASAP7 platform"; exit 1; }
