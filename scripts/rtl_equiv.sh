#!/bin/bash
# RTL against RTL: prove that a change to rtl/ leaves the logic of every module unchanged
#
# The base is the RTL of a git revision (--base) or of a folder (--base-dir). Both versions are elaborated by
# the synthesis front end (yosys read_slang, proc) with the hierarchy kept. A
# module whose elaborated text is the same in both needs no proof. Every other module is proven sequentially
# equivalent with registers paired by name (equiv_make, equiv_simple, equiv_induct). The check fails when a
# module is missing from one side, when a proof leaves a net unproven, and when any step cannot run.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

base=""
base_dir=""
rtl_dir=rtl
out=build/rtl_equiv
seq=4

while [ $# -gt 0 ]; do
  case $1 in
    --base) base=$2; shift 2 ;;
    --base-dir) base_dir=$2; shift 2 ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 --base GIT_REVISION | --base-dir FOLDER [--rtl FOLDER] [--out FOLDER]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL rtl_equiv: $*"
  exit 1
}

[ -n "$base$base_dir" ] || fail "no base given (--base or --base-dir)"
[ -z "$base" ] || [ -z "$base_dir" ] || fail "give --base or --base-dir, not both"
for tool in yosys git python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out/base_rtl"
export TMPDIR=/tmp
source scripts/elaboration_libs.sh

# Take the base RTL from git or from its folder
if [ -n "$base" ]; then
  files=$(git ls-tree --name-only "$base" rtl/ 2> /dev/null | grep '\.sv$') || fail "revision $base not found"
  [ -n "$files" ] || fail "no RTL at revision $base"
  for file in $files; do
    git show "$base:$file" > "$out/base_rtl/$(basename "$file")" || fail "cannot read $file at $base"
  done
else
  ls "$base_dir"/*.sv > /dev/null 2>&1 || fail "no RTL in $base_dir"
  cp "$base_dir"/*.sv "$out/base_rtl/" || fail "cannot copy $base_dir"
  base=$base_dir
fi
ls "$rtl_dir"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl_dir"

# Elaborate both
elaborate() {
  local folder=$1 name=$2
  yosys -q -l "$out/$name.log" -p "read_liberty -lib $(echo $elaboration_libs);
      read_slang --keep-hierarchy --ignore-assertions --top grackle_dpd $(ls "$folder"/*.sv | tr '\n' ' ');
      proc; opt_clean; write_rtlil $out/$name.il; write_verilog -noattr $out/$name.v" > /dev/null 2>&1
}
echo "rtl_equiv: elaborating $base and $rtl_dir"
elaborate "$out/base_rtl" base & base_job=$!
elaborate "$rtl_dir" new & new_job=$!
wait $base_job || fail "the base RTL does not elaborate (log $out/base.log)"
wait $new_job || fail "$rtl_dir does not elaborate (log $out/new.log)"

# Compare module by module
python3 - "$out/base.v" "$out/new.v" > "$out/modules.txt" << 'EOF' || fail "module comparison did not run"
import sys

def modules(path):
    found, name, lines = {}, None, []
    for line in open(path):
        if line.startswith("module "):
            name, lines = line.split()[1].split("(")[0], [line]
        elif name is not None:
            lines.append(line)
            if line.startswith("endmodule"):
                found[name] = "".join(lines)
                name = None
    return found

base, new = modules(sys.argv[1]), modules(sys.argv[2])
if not base or not new:
    sys.exit("no modules read")
for name in sorted(set(base) | set(new)):
    if name not in new:
        print("missing-new", name)
    elif name not in base:
        print("missing-base", name)
    elif base[name] == new[name]:
        print("same", name)
    else:
        print("changed", name)
EOF
same=$(grep -c '^same ' "$out/modules.txt")
changed=$(grep '^changed ' "$out/modules.txt" | cut -d' ' -f2-)
missing=$(grep '^missing' "$out/modules.txt")
echo "rtl_equiv: $same modules elaborate to the same text"
[ -z "$missing" ] || { echo "$missing"; fail "the two versions have different modules"; }

# Prove each changed module
failed=0
index=0
for module in $changed; do
  index=$((index + 1))
  script=$out/prove_$index.ys
  log=$out/prove_$index.log
  cat > "$script" << EOF
read_rtlil $out/base.il
hierarchy -top $module
rename $module gold
design -stash base
read_rtlil $out/new.il
hierarchy -top $module
rename $module gate
design -copy-from base gold
proc
memory_collect
memory_map
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq $seq
equiv_induct -seq $seq
equiv_status -assert
EOF
  if timeout 1800 yosys -q -l "$log" "$script" > /dev/null 2>&1; then
    summary=$(grep -A1 'in equiv:$' "$log" | tail -1 | sed 's/^ *//')
    echo "rtl_equiv: $module proven equivalent ($summary)"
  else
    echo "rtl_equiv: $module NOT proven (log $log)"
    grep -E 'unproven|ERROR' "$log" | head -5
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed changed modules not proven equivalent to $base"
echo "PASS rtl_equiv: $same modules unchanged, $index changed and proven equivalent to $base"
