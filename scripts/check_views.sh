#!/bin/bash
# Hand-off views read back

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

views=build/flow/views
out=build/flow/views_check
freeze=flow/freeze_outline.txt
python=${PYTHON_EXE:-python3}

while [ $# -gt 0 ]; do
  case $1 in
    --views) views=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --freeze) freeze=$2; shift 2 ;;
    *) echo "usage: $0 [--views FOLDER] [--out FOLDER] [--freeze FILE]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL views: $*"
  exit 1
}

# Check that every view is there
for tool in openroad sta "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$freeze" ] || fail "$freeze not found"
for view in grackle_dpd.gds grackle_dpd.lef grackle_dpd_ss.lib grackle_dpd_tt.lib grackle_dpd_ff.lib grackle_dpd.v \
  grackle_dpd.spef grackle_dpd_func.sdc grackle_dpd_shift.sdc; do
  [ -s "$views/$view" ] || fail "$views/$view missing or empty"
done
mkdir -p "$out"
echo "views: reading back $views"

# Read the netlist with each mode's constraints, both at once
# OpenSTA only warns about a name that matches nothing, so any warning fails the check, except the kit's own
# Liberty warnings about timing groups on output pins.
for mode in func shift; do
  CHECK_STEP=netlist CHECK_MODE=$mode CHECK_VIEWS=$views CHECK_OUT=$out \
    sta -no_init -no_splash -threads 1 -exit scripts/check_views.tcl > "$out/netlist_$mode.log" 2>&1 &
  eval "netlist_$mode=$!"
done

# Read the abstract and the timing models into OpenROAD
CHECK_STEP=macro CHECK_VIEWS=$views CHECK_OUT=$out \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_views.tcl > "$out/macro.log" 2>&1
status=$?
grep -E "^(views macro|PASS|FAIL)" "$out/macro.log"
verdict=$(grep -E "^(PASS|FAIL) views macro" "$out/macro.log" | tail -1)
warnings=$(grep -E "^\[(WARNING|ERROR)" "$out/macro.log")
if [ -n "$warnings" ] && [[ $verdict == PASS* ]]; then
  echo "$warnings" | head -5
  verdict="FAIL views macro: $(echo "$warnings" | wc -l) warnings or errors (log $out/macro.log)"
fi
failed=""
if [ $status -ne 0 ] || [[ $verdict != PASS* ]]; then
  failed="${verdict:-FAIL views macro: openroad stopped with status $status (log $out/macro.log)}"
fi

# Compare the abstract with the plan and with the layout's metal
"$python" scripts/check_views.py --lef "$views/grackle_dpd.lef" --gds "$views/grackle_dpd.gds" --freeze "$freeze" \
  > "$out/abstract.log" 2>&1
status=$?
cat "$out/abstract.log"
verdict=$(grep -E "^(PASS|FAIL) views abstract" "$out/abstract.log" | tail -1)
if [ $status -ne 0 ] || [[ $verdict != PASS* ]]; then
  failed="$failed${failed:+; }${verdict:-FAIL views abstract: stopped with status $status (log $out/abstract.log)}"
fi

# Collect the netlist readings
for mode in func shift; do
  pid=netlist_$mode
  wait "${!pid}"
  status=$?
  log=$out/netlist_$mode.log
  grep -E "^(views netlist|PASS|FAIL)" "$log"
  warnings=$(grep -E "^(Warning|Error)|\[(WARNING|ERROR)" "$log" | grep -v -E "^Warning 1212: .* timing group from output port")
  verdict=$(grep -E "^(PASS|FAIL) views netlist $mode" "$log" | tail -1)
  if [ -n "$warnings" ] && [[ $verdict == PASS* ]]; then
    echo "$warnings" | head -5
    verdict="FAIL views netlist $mode: $(echo "$warnings" | wc -l) warnings or errors, such as a name that matches nothing (log $log)"
    echo "$verdict"
  fi
  if [ $status -ne 0 ] || [[ $verdict != PASS* ]]; then
    failed="$failed${failed:+; }${verdict:-FAIL views netlist $mode: sta stopped with status $status (log $log)}"
  fi
done

if [ -n "$failed" ]; then
  echo "FAIL views: $failed"
  exit 1
fi
echo "PASS views: every view read back as the chip level reads it"
