#!/bin/bash
# Sequencer unit test: random pass sums against the model's write-back
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=build/seq/adapt_seq_tb
mkdir -p "$build"

echo "seq: writing vectors"
python3 tests/unit/top/make_seq_vectors.py "$build/vectors"

echo "seq: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module adapt_seq_tb -Mdir "$build/obj" \
  -j 4 tests/unit/top/adapt_seq_tb.sv rtl/adapt_seq.sv rtl/adapt_pass_table.sv rtl/sram_256x64.sv \
  rtl/sram_128x64.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

echo "seq: running"
"$build/obj/Vadapt_seq_tb" "+vectors=$build/vectors" | tee "$build/run.log"
! grep -q "^FAIL" "$build/run.log" && grep -q "^PASS adapt_seq$" "$build/run.log"
