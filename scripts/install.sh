#!/usr/bin/env bash
# debian packages that the build and the checks call directly; the EDA tools
# (yosys, openroad, verilator, icarus, klayout, signoff) come with the machine
set -euo pipefail
packages=(make git rsync python3 python3-numpy gzip)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi
python3 -c "import numpy" 2>/dev/null || python3 -m pip install numpy
for tool in yosys openroad verilator iverilog klayout signoff; do
    command -v "$tool" >/dev/null || { echo "install: $tool is not on PATH"; exit 1; }
done
