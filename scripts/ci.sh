#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks for every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mkdir -p build/ci
passed=0
failed=0
failures=()

# One step: name, then the command. A step passes only on exit 0 and, for
# signoff, with a verdict line that is not FAIL or ERROR.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1 && ! grep -qE '^SIGNOFF (FAIL|ERROR)' "$log"; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
  grep -E '^SIGNOFF ' "$log" | sed 's/^/   /' || true
}

# Function runs beside the flow; its result is collected at the end
(
  signoff run signoff/kamenz_rxp.toml --only lock,design,bench,mutants --out build/signoff/ci-function-top
) >build/ci/function_top.full.log 2>&1 &
function_pid=$!

# Implementation: flit_engine through global placement, with its checks
step flow_flit_engine make --no-print-directory ci-flit_engine

# Constraints of every level before routing
step early_flit_engine signoff run signoff/flit_engine.toml --early build/flow/flit_engine/results/asap7/flit_engine/base/3_3_place_gp.odb --out build/signoff/ci-early-flit_engine
step synth_rx_buffer make --no-print-directory synth-rx_buffer
step early_rx_buffer signoff run signoff/rx_buffer.toml --early build/flow/rx_buffer/results/asap7/rx_buffer/base/1_2_yosys.v --out build/signoff/ci-early-rx_buffer
step synth_kamenz_rxp make --no-print-directory synth-kamenz_rxp
step early_kamenz_rxp signoff run signoff/kamenz_rxp.toml --early build/flow/kamenz_rxp/results/asap7/kamenz_rxp/base/1_2_yosys.v --out build/signoff/ci-early-kamenz_rxp

# Floorplan and scan targets on the placed engine
step floorplan_flit_engine make --no-print-directory check-floorplan-flit_engine

wait $function_pid
function_status=$?
step function_top bash -c "cat build/ci/function_top.full.log; exit $function_status"

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
