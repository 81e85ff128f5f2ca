#!/bin/bash
# Build the top-level testbench once and run every bench entry of design.json.
# Usage: tb/run.sh [test ...]   (from the project's root; no argument runs them all)
# BENCH_BUILD names another build folder (default build/bench).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"
export TMPDIR=/tmp

# Read the file lists and runs from design.json
eval "$(python3 - <<'EOF'
import json, shlex
design = json.load(open("design.json"))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
print("rtl=" + shlex.quote(" ".join(design["files"])))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("top=" + shlex.quote(bench["top"]))
print("period=%g" % period)
print("runs=(" + " ".join(shlex.quote(run) for run in bench["plusargs"]) + ")")
EOF
)"

# Give the kit cells that the RTL instantiates their Liberty functions
cat > "$build/cells.sv" <<'CELLS'
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = !A;
endmodule
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELLS

# Add the runs that the sign-off list leaves out. It takes twelve runs at most, which gates and mutants repeat, so
# these run here and in CI alone.
runs+=("+test=status_end" "+test=abort_end" "+test=ctl_reset_ready")

# Build with the memory models, as the sign-off build does
echo "building $top"
start=$(date +%s)
rm -rf "$build/obj"
if ! verilator --cc --main --exe --timing --top-module "$top" -o bench --Mdir "$build/obj" \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    "$build/cells.sv" sim/*.sv $rtl $bench_files > "$build/build.log" 2>&1; then
  grep -m5 "%Error" "$build/build.log"
  echo "BUILD FAILED, see $build/build.log"
  exit 1
fi
if ! make -s -C "$build/obj" -f "V$top.mk" -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
  echo "COMPILE FAILED, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry, or the ones named on the command line, with or without +test=
set -- "${@#+test=}"
failed=0
total=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  name=${name%% *}

  # A run may hold several tests separated by commas, and runs whole when any of them is named
  if [ $# -gt 0 ]; then
    wanted=0
    for test in ${name//,/ }; do
      if [[ " $* " =~ " $test " ]]; then
        wanted=1
      fi
    done
    if [ $wanted -eq 0 ]; then
      continue
    fi
  fi
  log="$build/run.${name//,/+}.log"
  "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
  last=$(grep -v "^- \|^$\|^FIGURE\|^SIGNOFF" "$log" | tail -1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(python3 -c "print(round($total + ${cpu:-0}, 2))")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-16s PASS  %6s s\n" "$name" "${cpu:-?}"
  else
    failed=$((failed + 1))
    printf "%-16s FAIL  %6s s  %s\n" "$name" "${cpu:-?}" "$(grep -m1 "ERROR" "$log")"
  fi
  grep "^FIGURE" "$log"
done

# Fail on a name that no run holds, which would otherwise pass with nothing run
for test in "$@"; do
  if ! printf '%s\n' "${runs[@]}" | sed 's/^+test=//; s/ .*//' | tr , '\n' | grep -qx -- "$test"; then
    failed=$((failed + 1))
    echo "$test: no such run"
  fi
done
echo "$failed failed, $total s of processor time"
[ $failed -eq 0 ]
