#!/usr/bin/env bash
# ============================================================================
# lint.sh : Verilator lint of the whole design
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

top=${1:-kamenz_rxp}

# Packages first, then every other source and the macro models
packages=(rtl/*/*_pkg.sv)
sources=()
for file in rtl/*/*.sv; do
  if [[ $file != *_pkg.sv ]]; then
    sources+=("$file")
  fi
done
models=(models/*.v)

# The clock-gate wrapper instantiates a kit cell, so the kit's models are read
# as a library. Their specify blocks are the only ones in the design and are
# ignored.
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [[ ! -f $cell_models ]]; then
  echo "lint: kit cell models not found: $cell_models" >&2
  exit 2
fi

verilator --lint-only --top-module "$top" --timescale 1ns/1ps -Wno-SPECIFYIGN \
  "${packages[@]}" "${sources[@]}" "${models[@]}" -v "$cell_models"

echo "lint: $top passed"
