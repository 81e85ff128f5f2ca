#!/bin/bash
# Hold check at TT in both modes

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=build/flow/results/asap7/grackle_dpd/base/6_final.odb
spef=""
out=build/flow/own

while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--odb FILE] [--spef FILE] [--out FOLDER]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL tt_hold: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$database" ] || fail "$database not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "$spef not found"
mkdir -p "$out"

# Time each mode in a session of its own
# The first session extracts the parasitics unless a SPEF is given, and the second reads what it wrote.
summary=""
failed=0
for mode in func shift; do
  log=$out/tt_hold_$mode.log
  if [ -z "$spef" ]; then
    echo "tt_hold: $mode mode, extracting parasitics from $database"
    CHECK_MODE=$mode CHECK_ODB=$database CHECK_SPEF_OUT=$out/grackle_dpd_tt.spef \
      openroad -no_init -no_splash -exit scripts/check_tt_hold.tcl > "$log" 2>&1
    status=$?
    [ -f "$out/grackle_dpd_tt.spef" ] && spef=$out/grackle_dpd_tt.spef
  else
    echo "tt_hold: $mode mode with $spef"
    CHECK_MODE=$mode CHECK_ODB=$database CHECK_SPEF=$spef \
      openroad -no_init -no_splash -exit scripts/check_tt_hold.tcl > "$log" 2>&1
    status=$?
  fi
  grep -E "^(tt_hold|PASS|FAIL)" "$log"
  verdict=$(grep -E "^(PASS|FAIL) tt_hold $mode:" "$log" | tail -1)
  if [ $status -ne 0 ] || [[ $verdict != PASS* ]]; then
    failed=1
    [ -n "$verdict" ] || verdict="FAIL tt_hold $mode: openroad stopped with status $status (log $log)"
  fi
  summary="$summary${summary:+; }$mode ${verdict#*: }"
done

if [ $failed -ne 0 ]; then
  echo "FAIL tt_hold: $summary"
  exit 1
fi
echo "PASS tt_hold: $summary"
