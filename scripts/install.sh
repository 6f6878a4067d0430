#!/bin/bash
# Installs the Debian packages that the project's make targets use, and checks the tools that come with the machine.
set -euo pipefail

debian_packages=(make)
missing=()
for package in "${debian_packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

for tool in signoff openroad yosys verilator iverilog klayout python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "install: $tool is not on PATH; it comes with the chip machine image" >&2
    exit 1
  fi
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ] || { echo "install: no ASAP7 platform under FLOW_HOME" >&2; exit 1; }
