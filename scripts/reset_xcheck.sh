#!/bin/bash
# Four-state reset check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=rtl
mode=""
design_file=""
out=build/xcheck/reset
time_limit=110

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    --direct) mode=direct; shift ;;
    --elaborated) mode=elaborated; shift ;;
    --netlist) mode=netlist; design_file=$2; shift 2 ;;
    --odb) mode=odb; design_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl FOLDER] [--direct | --elaborated | --netlist FILE | --odb FILE] [--out FOLDER]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL reset_xcheck: $*"
  exit 1
}

# Without a mode, the RTL runs twice: compiled by Icarus, and elaborated by the synthesis front end.
# Icarus takes the else branch of an if whose condition is unknown, so the elaborated form, where an unknown
# select gives an unknown result, catches resets that the direct form misses. Both must pass.
if [ -z "$mode" ]; then
  "$0" --direct --rtl "$rtl_dir" --out "$out/direct"
  direct_status=$?
  "$0" --elaborated --rtl "$rtl_dir" --out "$out/elaborated"
  elaborated_status=$?
  [ $direct_status -eq 0 ] || fail "the RTL compiled by Icarus failed"
  [ $elaborated_status -eq 0 ] || fail "the RTL elaborated by yosys failed"
  echo "PASS reset_xcheck (RTL direct and elaborated)"
  exit 0
fi

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
export TMPDIR=/tmp

# Make the cell models
echo "reset_xcheck: kit cell models into $out/cells"
models=$(scripts/sim_cell_models.sh "$out/cells") || fail "cannot make the kit cell models"

# Prepare the design
case $mode in
  elaborated)
    command -v yosys > /dev/null || fail "yosys not found"
    sources=$(ls "$rtl_dir"/*.sv 2> /dev/null) || fail "no RTL in $rtl_dir"
    source scripts/elaboration_libs.sh
    design=$out/grackle_dpd_elaborated.v
    echo "reset_xcheck: elaborating $rtl_dir with yosys read_slang"

    # Keep every process as written and drop initial values, so that the simulation starts unknown
    if ! yosys -q -l "$out/elaborate.log" -p "read_liberty -lib $(echo $elaboration_libs);
        read_slang --keep-hierarchy --ignore-assertions --top grackle_dpd $(echo $sources);
        setattr -unset init; proc; opt_clean; write_verilog -noattr $design" > /dev/null 2>&1; then
      tail -20 "$out/elaborate.log"
      fail "elaboration failed (log $out/elaborate.log)"
    fi
    ;;
  direct)
    # Icarus 13 cannot compile three constructs of the RTL as it stands, so a copy takes the rewrite in
    # tests/xcheck/icarus_rewrite.patch, and the copy is proven equivalent to the RTL before it is simulated.
    ls "$rtl_dir"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl_dir"
    command -v patch > /dev/null || fail "patch not found"
    copy=$out/rtl_icarus
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$rtl_dir"/*.sv "$copy/"
    echo "reset_xcheck: applying tests/xcheck/icarus_rewrite.patch to a copy of $rtl_dir"
    patch -s -d "$copy" -p2 < tests/xcheck/icarus_rewrite.patch > "$out/patch.log" 2>&1 ||
      { cat "$out/patch.log"; fail "the Icarus rewrite does not apply to $rtl_dir (log $out/patch.log)"; }
    scripts/rtl_equiv.sh --base-dir "$rtl_dir" --rtl "$copy" --out "$out/equiv" > "$out/equiv.log" 2>&1
    equiv_status=$?
    grep -E "^(rtl_equiv|PASS|FAIL)" "$out/equiv.log"
    [ $equiv_status -eq 0 ] || fail "the rewritten copy is not proven equivalent to $rtl_dir (log $out/equiv.log)"
    design=$(ls "$copy"/*.sv)
    ;;
  netlist)
    [ -f "$design_file" ] || fail "netlist $design_file not found"
    design=$design_file
    ;;
  odb)
    [ -f "$design_file" ] || fail "database $design_file not found"
    command -v openroad > /dev/null || fail "openroad not found"
    design=$out/grackle_dpd_from_odb.v
    echo "reset_xcheck: writing the netlist of $design_file"
    echo "read_db $design_file
      write_verilog $design" > "$out/write_netlist.tcl"
    openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || \
      fail "openroad could not write the netlist (log $out/write_netlist.log)"
    ;;
esac

# Compile
echo "reset_xcheck: compiling the $mode design"
if ! iverilog -g2012 -gno-specify -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" tests/xcheck/reset_xcheck_tb.sv \
    $design sim/*.sv $models > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone\|sorry: constant selects\|timescale" "$out/compile.log" | head -20
  fail "the $mode design does not compile in Icarus (log $out/compile.log)"
fi

# Simulate
echo "reset_xcheck: simulating"
start=$SECONDS
timeout $time_limit vvp -n "$out/reset_xcheck.vvp" > "$out/simulate.log" 2>&1
status=$?
grep -E "^(reset_xcheck|  |FAIL|PASS|ERROR)" "$out/simulate.log"
echo "reset_xcheck: simulation took $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "simulation did not finish in $time_limit s"
if [ $status -eq 0 ] && grep -q "^PASS reset_xcheck" "$out/simulate.log" \
    && ! grep -q "^FAIL" "$out/simulate.log"; then
  echo "PASS reset_xcheck ($mode)"
  exit 0
fi
fail "$mode design (log $out/simulate.log)"
