#!/usr/bin/env bash
# ----------------------------------------------------------------
# ci.sh: the checks that run on every landing
# ----------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local log=build/ci/${name}.log
  local start=${SECONDS}
  if "$@" > "${log}" 2>&1; then
    echo "PASS ${name} ($((SECONDS - start)) s)" > "build/ci/${name}.status"
  else
    echo "FAIL ${name} ($((SECONDS - start)) s)" > "build/ci/${name}.status"
  fi
  cat "build/ci/${name}.status"
}

# Function: models, unit benches, sign-off benches and mutants
function_checks() {
  step model-tests python3 -m unittest discover -s model/tests
  step unit-benches tests/unit/run.sh
  step fourstate make own-fourstate
  step lane-faults make own-lane-faults
  step top-fault make own-top-fault
  step own-check-faults make test-own-checks
  step signoff-lane signoff run signoff/pse_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane -j 4
  step signoff-top signoff run signoff/pse_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 4
}

# Implementation: lane through placement, top synthesis, constraints
implementation_checks() {
  step lane-place make pse_lane-place
  step early-lane signoff run signoff/pse_lane.toml --early build/pse_lane/place.odb --out build/signoff/early_lane -j 4
  step top-synth make pse_lane-views pse_top-synth FLOW_VIEW_STAGE=place
  step early-top signoff run signoff/pse_top.toml --early build/pse_top/synth.v --out build/signoff/early_top -j 4
  step floorplan make check-floorplan-pse_lane test-check-floorplan
  step slvt-lane make own-slvt-pse_lane
}

# RTL changed since the freeze, against the frozen RTL; the steps of
# make signoff, each make target with a rule
equivalence_checks() {
  step rtl-equiv make own-rtl-equiv
  step signoff-plan make signoff-plan
}

function_checks &
implementation_checks &
equivalence_checks &
wait

passed=0
failed=0
for status in build/ci/*.status; do
  if grep -q '^PASS' "${status}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    name=$(basename "${status}" .status)
    echo "---- last lines of build/ci/${name}.log"
    tail -n 25 "build/ci/${name}.log" | sed 's/^/    /'
  fi
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
