#!/bin/bash
# Scan shift check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

results=build/flow/results/asap7/grackle_dpd/base
database=$results/3_place.odb
netlist=""
chains=$results/scan_chains.txt
out=build/xcheck/scan
full=0
groups=4
time_limit=100

while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift 2 ;;
    --netlist) netlist=$2; database=""; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --full) full=1; groups=1; time_limit=900; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--odb FILE | --netlist FILE] [--chains FILE] [--full] [--out FOLDER]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
export TMPDIR=/tmp

# Get the netlist
if [ -n "$database" ]; then
  [ -f "$database" ] || fail "no scanned database at $database (run the flow through placement first)"
  command -v openroad > /dev/null || fail "openroad not found"
  netlist=$out/grackle_dpd_scanned.v
  echo "scan_shift: writing the netlist of $database"
  echo "read_db $database
    write_verilog $netlist" > "$out/write_netlist.tcl"
  openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || \
    fail "openroad could not write the netlist (log $out/write_netlist.log)"
fi
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$chains" ] || fail "no chain definition at $chains"

# Trace the chains against their definition, and cut the netlist into the cones of four groups of chains
echo "scan_shift: tracing the chains of $netlist"
python3 tests/scan/trace_chains.py "$netlist" --chains "$chains" --plusargs "$out/chains.plusargs" \
  --cone "$out/shift_cone" --groups $groups || fail "the chains in the netlist do not match $chains"
echo "scan_shift: kit cell models into $out/cells"
models=$(scripts/sim_cell_models.sh "$out/cells") || fail "cannot make the kit cell models"

# Compile and start each group
start=$SECONDS
for group in $(seq 0 $((groups - 1))); do
  design=$out/shift_cone_$group.v
  [ $full -eq 1 ] && design=$netlist
  first=$((group * 16 / groups))
  last=$(((group + 1) * 16 / groups - 1))
  echo "scan_shift: compiling and starting chains $first to $last"
  if ! iverilog -g2012 -gno-specify -s scan_shift_tb -o "$out/scan_shift_$group.vvp" tests/scan/scan_shift_tb.sv \
      "$design" sim/*.sv $models > "$out/compile_$group.log" 2>&1; then
    grep -v "sorry: ifnone\|timescale" "$out/compile_$group.log" | head -20
    fail "the netlist does not compile in Icarus (log $out/compile_$group.log)"
  fi
  timeout $time_limit vvp -n "$out/scan_shift_$group.vvp" $(sed -n "$((first + 1)),$((last + 1))p" \
    "$out/chains.plusargs") > "$out/simulate_$group.log" 2>&1 &
  runs[$group]=$!
done

# Collect the results
echo "scan_shift: waiting for $groups runs"
passed=0
for group in $(seq 0 $((groups - 1))); do
  wait ${runs[$group]}
  status=$?
  log=$out/simulate_$group.log
  grep -E "^(scan_shift: chain|  |FAIL|PASS|ERROR)" "$log"
  if [ $status -eq 124 ]; then
    echo "FAIL scan_shift: group $group did not finish in $time_limit s"
  elif [ $status -eq 0 ]; then
    passed=$((passed + $(grep -c "^scan_shift: chain .* 0 wrong$" "$log")))
  fi
done
echo "scan_shift: simulation took $((SECONDS - start)) s"
[ $passed -eq 16 ] || fail "$passed of 16 chains passed (logs $out/simulate_*.log)"
echo "PASS scan_shift"
