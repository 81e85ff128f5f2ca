#!/bin/bash
# Top-level smoke test: whole cases through packets, checked against the model's vectors
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=build/seq/top_smoke
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(basic average workload fullscale twoband)
fi
mkdir -p "$build"

echo "smoke: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module top_smoke_tb \
  -Mdir "$build/obj" -j 4 tests/unit/top/top_smoke_tb.sv rtl/*.sv sim/*.sv \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Run every case and count the misses
misses=0
for name in "${cases[@]}"; do
  echo "smoke: running $name"
  log="$build/$name.log"
  "$build/obj/Vtop_smoke_tb" "+case=tests/cases/$name" > "$log" 2>&1 || true
  grep -E "^(smoke: adaptation|smoke: cg|smoke: [0-9]+ clk_tx|FAIL)" "$log" | head -20 || true
  if grep -q "^FAIL" "$log" || ! grep -q "^PASS top smoke$" "$log"; then
    echo "smoke: $name FAILED"
    misses=$((misses + 1))
  else
    echo "smoke: $name passed"
  fi
done
echo "smoke: ${#cases[@]} cases, $misses failed"
[ "$misses" -eq 0 ]
