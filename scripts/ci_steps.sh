#!/usr/bin/env bash
# Runs each CI step to the end, logs it, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# MODEL
step model-tests python3 -m pytest -q tests/test_model.py

# FUNCTION, BOTH LEVELS
step engine-function signoff run signoff/hjp_engine.toml --only "$ENGINE_FUNCTION_CHECKS" --out build/signoff/ci/hjp_engine
step slice-function signoff run signoff/hjp_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci/hjp_slice

# FUNCTION OF THE ECO, BOTH LEVELS
# The patches of release 1.1 are applied to copies of rtl/ and tb/.
step eco-sources make eco-sources
step eco-engine-function signoff run signoff/hjp_engine_eco.toml --only lock,design,bench,mutants --out build/signoff/ci/hjp_engine_eco
step eco-slice-function signoff run signoff/hjp_slice_eco.toml --only lock,design,bench,mutants --out build/signoff/ci/hjp_slice_eco

# SLICE FLOW THROUGH PLACEMENT
step slice-place make slice-place
step slice-floorplan-check make slice-check
step slice-equivalence make eq-slice-flow SLICE_FLOW_NETLIST="$SLICE_PLACED_NETLIST"
step slice-early signoff run signoff/hjp_slice.toml --early "$SLICE_PLACED_DEF" --out build/signoff/ci/hjp_slice_early

# ENGINE CONSTRAINTS ON ITS NETLIST
step engine-synth make synth-engine
step engine-early signoff run signoff/hjp_engine.toml --early "$ENGINE_NETLIST" --out build/signoff/ci/hjp_engine_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
