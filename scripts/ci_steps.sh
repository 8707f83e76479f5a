#!/usr/bin/env bash
# Runs each CI step to the end, logs it, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
: >"$LOGS/results"

# Each step prints its verdict in one write, so that the lines of the two
# lanes below do not interleave.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict
  if "$@" >"$LOGS/$name.log" 2>&1; then
    verdict="PASS $name ($((SECONDS - start)) s)"
    echo "$verdict" >>"$LOGS/results"
    echo "$verdict"
  else
    verdict="FAIL $name ($((SECONDS - start)) s)"
    echo "$verdict" >>"$LOGS/results"
    printf '%s, last lines of %s:\n%s\n' "$verdict" "$LOGS/$name.log" "$(tail -n 15 "$LOGS/$name.log" | sed 's/^/    /')"
  fi
}

# MODEL
step model-tests python3 -m pytest -q tests/test_model.py

# SOURCES OF RELEASE 1.4
# The patches of releases 1.1, 1.3 and 1.4 in eco/ applied to copies of
# rtl/ and tb/.
step relayout-sources make relayout-sources

# SLICE FLOW THROUGH PLACEMENT, ENGINE NETLIST
# This lane runs beside the function checks, which read only the sources and
# write only their own folders.
(
  step slice-place make relayout-slice-place
  step slice-floorplan-check make relayout-slice-check
  step slice-equivalence make relayout-eq-slice-flow
  step slice-early signoff run signoff/hjp_slice_relayout.toml --early "$SLICE_PLACED_DEF" --out build/signoff/ci/hjp_slice_relayout_early

  step engine-synth make relayout-synth
  step engine-early signoff run signoff/hjp_engine_relayout.toml --early "$ENGINE_NETLIST" --out build/signoff/ci/hjp_engine_relayout_early
) &
flow=$!

# FUNCTION OF RELEASE 1.4, BOTH LEVELS
step engine-function signoff run signoff/hjp_engine_relayout.toml --only "$ENGINE_FUNCTION_CHECKS" --out build/signoff/ci/hjp_engine_relayout
step slice-function signoff run signoff/hjp_slice_relayout.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci/hjp_slice_relayout

if ! wait "$flow"; then
  echo "FAIL flow lane, stopped before its last step" | tee -a "$LOGS/results"
fi

passed=$(grep -c '^PASS' "$LOGS/results")
failed=$(grep -c '^FAIL' "$LOGS/results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
