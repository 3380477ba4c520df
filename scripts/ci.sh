#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks for every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mkdir -p build/ci
rm -f build/ci/*.status

# One step: name, then the command. It passes only on exit 0 and, for a
# signoff run, with no FAIL or ERROR verdict. The verdict goes to a status
# file so that steps can run side by side.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict=pass
  echo "== $name: $*" >"$log"
  if ! "$@" >>"$log" 2>&1 || grep -qE '^SIGNOFF (FAIL|ERROR)' "$log"; then
    verdict=FAIL
  fi
  echo "$verdict $((SECONDS - start))" >"build/ci/$name.status"
  echo "== $name: $verdict after $((SECONDS - start)) s"
}

# Chains of steps; a chain stops at its first failure
chain() {
  local name
  for name in "$@"; do
    step "$name" ${steps[$name]}
    grep -q '^pass' "build/ci/$name.status" || return 0
  done
}

declare -A steps=(
  [function_top]="signoff run signoff/kamenz_rxp.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-function-top"
  [coverage_top]="signoff run signoff/kamenz_rxp.toml --only coverage --out build/signoff/ci-coverage-top"
  [lint]="bash scripts/lint.sh"
  [design_flit_engine]="signoff run signoff/flit_engine.toml --only lock,design --out build/signoff/ci-design-flit_engine"
  [design_rx_buffer]="signoff run signoff/rx_buffer.toml --only lock,design --out build/signoff/ci-design-rx_buffer"
  [synth_rx_buffer]="make --no-print-directory synth-rx_buffer"
  [early_rx_buffer]="signoff run signoff/rx_buffer.toml --early build/flow/rx_buffer/results/asap7/rx_buffer/base/1_2_yosys.v --out build/signoff/ci-early-rx_buffer"
  [synth_kamenz_rxp]="make --no-print-directory synth-kamenz_rxp"
  [early_kamenz_rxp]="signoff run signoff/kamenz_rxp.toml --early build/flow/kamenz_rxp/results/asap7/kamenz_rxp/base/1_2_yosys.v --out build/signoff/ci-early-kamenz_rxp"
  [place_flit_engine]="make --no-print-directory ci-flit_engine"
  [early_flit_engine]="signoff run signoff/flit_engine.toml --early build/flow/flit_engine/results/asap7/flit_engine/base/3_place.odb --out build/signoff/ci-early-flit_engine"
  [floorplan_flit_engine]="make --no-print-directory check-floorplan-flit_engine"
)
order=(function_top coverage_top lint design_flit_engine design_rx_buffer synth_rx_buffer early_rx_buffer
       synth_kamenz_rxp early_kamenz_rxp place_flit_engine early_flit_engine floorplan_flit_engine)

# Function beside the implementation
chain function_top &
chain coverage_top &
chain lint design_flit_engine design_rx_buffer &
chain synth_rx_buffer early_rx_buffer &
chain synth_kamenz_rxp early_kamenz_rxp &
chain place_flit_engine early_flit_engine floorplan_flit_engine &
wait

# Summary; a step that never ran counts as failed
passed=0
failed=0
for name in "${order[@]}"; do
  status=build/ci/$name.status
  if [ -f "$status" ] && grep -q '^pass' "$status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- $name failed or did not run; end of its log:"
    tail -n 40 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
  fi
  grep -hE '^SIGNOFF |^(PASS|FAIL|ERROR|OPEN) ' "build/ci/$name.log" 2>/dev/null | sed "s/^/   $name: /"
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
