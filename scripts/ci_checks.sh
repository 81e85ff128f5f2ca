#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD:-build/flow}
results=$build/results/asap7/grackle_dpd/base
mkdir -p "$build/ci"

passed=0
failed=0
start_time=$SECONDS
declare -A step_pid step_log step_start

report() {
  local name=$1 status=$2 start=$3 end=${4:-$SECONDS}
  if [ "$status" -eq 0 ]; then
    echo "=== $name: passed ($((end - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED ($((end - start)) s)"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@"
  report "$name" $? $start
}

# Start a step in the background with its own log
start_step() {
  local name=$1 log=$2
  shift 2
  echo "=== $name: started (log $log)"
  step_log[$name]=$log
  step_start[$name]=$SECONDS
  ("$@"; status=$?; echo "$SECONDS" > "$log.end"; exit $status) > "$log" 2>&1 < /dev/null &
  step_pid[$name]=$!
}

# Wait for a background step, show the end of its log and the time that it took
finish_step() {
  local name=$1 lines=$2
  echo "=== $name"
  wait "${step_pid[$name]}"
  local status=$?
  [ $status -eq 0 ] || lines=40
  tail -n "$lines" "${step_log[$name]}"
  report "$name" $status "${step_start[$name]}" "$(cat "${step_log[$name]}.end" 2> /dev/null)"
  return $status
}

# Expect the floorplan check to reject a layout with a macro turned, one lowered into the band and a port moved
# to the wrong edge
# The damage case reads and writes fixed paths under build/, so it runs in a folder of its own that links
# its input to this run's global placement.
check_rejects_bad_floorplan() {
  local root=$PWD scratch=$build/ci/damage
  rm -rf "$scratch"
  mkdir -p "$scratch/build/flow/results/asap7/grackle_dpd/base"
  ln -s "$(realpath "$results/3_3_place_gp.odb")" "$scratch/build/flow/results/asap7/grackle_dpd/base/3_place.odb"
  (cd "$scratch" && openroad -no_init -no_splash -exit "$root/tests/cases/floorplan_damage.tcl") \
    > "$build/ci/damage.log" 2>&1 || return 1
  if python3 scripts/check_floorplan.py --floorplan "$results/2_1_floorplan.odb" \
    --placed "$scratch/build/ci_damaged.odb" --global-placement > "$build/ci/damaged_check.log" 2>&1; then
    echo "the floorplan check passed a damaged layout"
    return 1
  fi
  grep -E '^FAIL' "$build/ci/damaged_check.log"
  grep -q '^FAIL  u_gram2.u_macro stands in R0' "$build/ci/damaged_check.log" &&
    grep -q '^FAIL  the u_gram2 column stands clear of u_sub_fb' "$build/ci/damaged_check.log" &&
    grep -q '^FAIL  band over the south macros at least 83 um' "$build/ci/damaged_check.log" &&
    grep -q '^FAIL  .* pins on their edges' "$build/ci/damaged_check.log"
}

# Expect the reset port check to fail on a port register behind a reset copy cleared by the pin, or behind a data
# register that the pin clears, and to pass on a copy taken at a clock edge and on a port gated by the edge stage
check_reset_port_cases() {
  local name status expected
  for name in async:1 data_copy:1 edge:0 gated:0; do
    expected=${name#*:}
    name=${name%:*}
    python3 scripts/check_reset_ports.py tests/cases/reset_ports_$name.v > "$build/ci/reset_ports_$name.log" 2>&1
    status=$?
    echo "reset_ports_$name.v:"
    grep -E '^(FAIL|PASS|note)' "$build/ci/reset_ports_$name.log"
    if [ $status -ne "$expected" ]; then
      echo "the reset port check ended with status $status on tests/cases/reset_ports_$name.v, not $expected"
      return 1
    fi
  done
  grep -q '^FAIL rst_tx_n reaches u_strobe/D, register of coef_strobe: rst_tx_n > u_copy/RESETN>QN > ' \
    "$build/ci/reset_ports_async.log" &&
    grep -q '^FAIL rst_tx_n reaches u_strobe/D, register of coef_strobe: rst_tx_n > u_valid/RESETN>QN > ' \
      "$build/ci/reset_ports_data_copy.log" &&
    grep -q '^note: rst_tx_n reaches u_edge/D, register of coef_strobe, as a stage of its synchronizer' \
      "$build/ci/reset_ports_gated.log"
}

# Run the flow through global placement while the checks of the sources run
# It leaves out the timing-driven passes, which take three quarters of the flow's time here and which none of
# the checks below needs.
start_step "flow to global placement" "$build/ci/flow.log" make global-place GLOBAL_PLACEMENT=untimed

step "reference model" python3 -m pytest -q tests/test_model.py
step "unit: wrappers and captures" bash tests/unit/capture/run.sh
step "unit: control link" bash tests/unit/link/run.sh
step "unit: bank and basis" python3 tests/unit/front/run.py
step "unit: solver and lanes" bash tests/unit/solver/run.sh
step "unit: sequencer" bash tests/unit/top/run_seq.sh
step "unit: top smoke" bash tests/unit/top/run_smoke.sh

# Run the sign-off groups that need only the sources; OPEN or PARTIAL exit 0, FAIL exits 1
step "signoff lock, design, bench, coverage, mutants" signoff run signoff/grackle_dpd.toml \
  --only lock,design,bench,coverage,mutants --out "$build/signoff/sources"
step "bench runs outside the sign-off list" bash tb/run.sh status_end abort_end ctl_reset_ready
step "four-state reset simulation" make xcheck
step "reset port check on its four cases" check_reset_port_cases

# Check the global placement
if finish_step "flow to global placement" 5; then
  start_step "signoff early" "$build/ci/early.log" make early PLACEMENT=global
  step "floorplan check" make check-floorplan PLACEMENT=global
  step "floorplan check rejects a damaged layout" check_rejects_bad_floorplan
  step "scan shift through every chain" make scanshift PLACEMENT=global
  step "reset pins into output-port registers" make reset-ports
  finish_step "signoff early" 20
else
  echo "=== checks of the global placement: FAILED, not run because the flow stopped"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed in $(((SECONDS - start_time) / 60)) min $(((SECONDS - start_time) % 60)) s"
[ "$failed" -eq 0 ]
