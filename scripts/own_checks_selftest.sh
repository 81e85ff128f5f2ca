#!/bin/bash
# Own checks on damaged layouts

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

results=build/flow/results/asap7/grackle_dpd/base
out=build/flow/own/selftest
tt_spef=build/flow/own/grackle_dpd_tt.spef

while [ $# -gt 0 ]; do
  case $1 in
    --results) results=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --tt-spef) tt_spef=$2; shift 2 ;;
    *) echo "usage: $0 [--results FOLDER] [--out FOLDER] [--tt-spef FILE]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL own_checks_selftest: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
for file in 4_cts.odb 6_final.odb; do
  [ -f "$results/$file" ] || fail "$results/$file not found"
done
[ -f "$tt_spef" ] || fail "$tt_spef not found: run the TT hold check on the final database first"
mkdir -p "$out/hold"
openroad_script="openroad -no_init -no_splash -exit"

# Make the damaged copies
damage() {
  local script=$1 source=$2 target=$3
  echo "own_checks_selftest: $script on a copy of $source"
  DAMAGE_IN=$source DAMAGE_OUT=$target $openroad_script tests/cases/$script > "$target.log" 2>&1 ||
    fail "$script stopped (log $target.log)"
  grep "^damage:" "$target.log"
}
damage clock_tree_damage.tcl "$results/4_cts.odb" "$out/4_cts.odb"
damage final_damage.tcl "$results/6_final.odb" "$out/6_final.odb"
damage hold_damage.tcl "$results/6_final.odb" "$out/hold/6_final.odb"
mkdir -p "$out/unclocked"
damage unclocked_damage.tcl "$results/6_final.odb" "$out/unclocked/6_final.odb"
echo "own_checks_selftest: hold_spef_damage.py on a copy of $tt_spef"
mkdir -p "$out/hold_spef"
python3 tests/cases/hold_spef_damage.py "$tt_spef" "$out/hold_spef/damaged_tt.spef" > "$out/hold_spef/damage.log" 2>&1 ||
  fail "hold_spef_damage.py stopped (log $out/hold_spef/damage.log)"
grep "^damage:" "$out/hold_spef/damage.log"

# Freeze the undamaged outline
outline=$(python3 scripts/check_floorplan.py --final-outline "$results/6_final.odb" --freeze /dev/null/none | grep "^die ")
[[ $outline =~ ^die\ ([0-9.]+)\ x\ ([0-9.]+)\ um ]] || fail "cannot read the outline of $results/6_final.odb"
printf 'DIE_WIDTH_UM = %s\nDIE_HEIGHT_UM = %s\n' "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" > "$out/freeze_outline.txt"
echo "own_checks_selftest: frozen outline ${BASH_REMATCH[1]} x ${BASH_REMATCH[2]} um"

# Run a check that must fail, and with each of the given lines
failures=0
expect_failure() {
  local name=$1 log=$out/$1.log
  shift
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  echo "own_checks_selftest: $name on its damaged copy"
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "own_checks_selftest: $name passed a damaged layout (log $log)"
    failures=$((failures + 1))
    return
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -E "$pattern" "$log"; then
      echo "own_checks_selftest: $name failed without a line matching '$pattern' (log $log)"
      failures=$((failures + 1))
    fi
  done
}

export CHECK_OUT=$out
expect_failure clock_tree '^FAIL clock_tree: .*clk_orx insertion' '^FAIL clock_tree: .*u_gram0\.u_macro lead' -- \
  env CHECK_ODB="$out/4_cts.odb" $openroad_script scripts/check_clock_tree.tcl
expect_failure slvt_share '^FAIL slvt_share: SLVT' -- \
  env CHECK_ODB="$out/6_final.odb" $openroad_script scripts/check_slvt_share.tcl
expect_failure hold_fix_area '^FAIL hold_fix_area: hold-fix cells' -- \
  env CHECK_ODB="$out/6_final.odb" $openroad_script scripts/check_hold_fix_area.tcl
expect_failure tt_hold '^FAIL tt_hold func: worst hold slack -' -- \
  scripts/check_tt_hold.sh --odb "$out/hold/6_final.odb" --out "$out/hold"
expect_failure tt_hold_unclocked '^FAIL tt_hold func: 1 register clock pins without both clock edges' \
  '^FAIL tt_hold shift: 1 register clock pins without both clock edges' -- \
  scripts/check_tt_hold.sh --odb "$out/unclocked/6_final.odb" --spef "$tt_spef" --out "$out/unclocked"
expect_failure tt_hold_spef '^FAIL tt_hold func: worst hold slack -' -- \
  scripts/check_tt_hold.sh --odb "$results/6_final.odb" --spef "$out/hold_spef/damaged_tt.spef" --out "$out/hold_spef"
expect_failure outline '^FAIL  outline .* equals the RTL freeze' -- \
  python3 scripts/check_floorplan.py --final-outline "$out/6_final.odb" --freeze "$out/freeze_outline.txt"
expect_failure routing_layers '^FAIL  no signal wire on the' '^FAIL  no signal routing above M7' \
  '^FAIL  routing obstructions over' -- python3 scripts/check_floorplan.py --final-routing "$out/6_final.odb"

if [ $failures -ne 0 ]; then
  fail "$failures expected failures not seen"
fi
echo "PASS own_checks_selftest: every check failed on its damaged copy"
