#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p build

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: passed ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# Expect the floorplan check to reject a layout with a macro turned and a port moved to the wrong edge
check_rejects_bad_floorplan() {
  local results=build/flow/results/asap7/grackle_dpd/base
  openroad -no_init -no_splash -exit tests/cases/floorplan_damage.tcl \
    >build/ci_damage.log 2>&1 || return 1
  if python3 scripts/check_floorplan.py --floorplan $results/2_1_floorplan.odb \
    --placed build/ci_damaged.odb >build/ci_damaged_check.log 2>&1; then
    echo "the floorplan check passed a damaged layout"
    return 1
  fi
  grep -E '^FAIL' build/ci_damaged_check.log
  grep -q '^FAIL  u_gram2.u_macro stands in R0' build/ci_damaged_check.log &&
    grep -q '^FAIL  the u_gram2 column stands clear of u_sub_fb' build/ci_damaged_check.log &&
    grep -q '^FAIL  .* pins on their edges' build/ci_damaged_check.log
}

# Run the sign-off groups that need only the sources; OPEN or PARTIAL exit 0, FAIL exits 1
signoff_sources() {
  signoff run signoff/grackle_dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
}

step "reference model" python3 -m pytest -q tests/test_model.py
step "unit: wrappers and captures" bash tests/unit/capture/run.sh
step "unit: control link" bash tests/unit/link/run.sh
step "unit: bank and basis" python3 tests/unit/front/run.py
step "unit: solver and lanes" bash tests/unit/solver/run.sh
step "unit: sequencer" bash tests/unit/top/run_seq.sh
step "unit: top smoke" bash tests/unit/top/run_smoke.sh
step "signoff lock, design, bench, coverage, mutants" signoff_sources
step "four-state reset simulation" make xcheck
step "flow to placement" make place
step "floorplan check" make check-floorplan
step "floorplan check rejects a damaged layout" check_rejects_bad_floorplan
step "signoff early" make early
step "scan shift through every chain" make scanshift

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
