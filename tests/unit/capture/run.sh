#!/bin/bash
# Capture unit tests

set -u

root=$(pwd)
out=$root/build/capture/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_cells="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
tests=tests/unit/capture
misses=0
mkdir -p "$out"

# Compile one bench. Icarus reports the kit's ifnone paths as unsupported and drops them with the timing.
compile() {
  local name=$1
  shift
  echo "compile $name"
  if ! iverilog -g2012 -gno-specify -o "$out/$name.vvp" "$@" 2> "$out/$name.compile.log"; then
    cat "$out/$name.compile.log"
    echo "MISS $name: does not compile"
    misses=$((misses + 1))
    return 1
  fi
}

# Run one compiled bench and compare its verdict with the one expected
run() {
  local name=$1
  local bench=${name%_kit_models}
  local expect=$2
  shift 2
  local log="$out/$name.$(echo "$*" | tr -c 'a-z0-9=' '_').log"
  echo "run $name $*"
  timeout 600 vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
  if grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  grep -E "^(FAIL|PASS)|latency after|fill seen|reads checked" "$log" | head -5 | sed 's/^/  /'
  if [ "$verdict" != "$expect" ]; then
    echo "MISS $name $*: $verdict, expected $expect (log $log)"
    misses=$((misses + 1))
  fi
}

command -v iverilog > /dev/null || { echo "MISS: iverilog not found"; exit 1; }
[ -d "$cells" ] || { echo "MISS: kit cell models not found at $cells"; exit 1; }

wrappers="$tests/wrappers_tb.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/sram_128x64.sv rtl/sync_2ff.sv
  rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/coef_port.sv"

if compile wrappers_tb $wrappers sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv $kit_cells; then
  run wrappers_tb PASS +seed=1
  run wrappers_tb PASS +seed=2
fi

# Expect the memory test to reject the kit's own models, which OR a write into the old word
for macro in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$out/kit_$macro.v"
done
if compile wrappers_tb_kit_models $wrappers sim/fakeram7_128x64.sv "$out/kit_fakeram_256x128.v" \
    "$out/kit_fakeram_256x64.v" $kit_cells; then
  run wrappers_tb_kit_models FAIL +seed=1
fi

fifo="$tests/async_fifo_tb.sv rtl/async_fifo.sv rtl/sync_2ff.sv rtl/reset_sync.sv"
if compile async_fifo_tb $fifo; then
  for seed in 1 2 3 4 5 6; do
    run async_fifo_tb PASS +seed=$seed
  done
  run async_fifo_tb PASS +seed=7 +phase=0
  run async_fifo_tb PASS +seed=8 +phase=1016
fi

capture="$tests/capture_tb.sv rtl/ref_capture.sv rtl/fb_capture.sv rtl/async_fifo.sv rtl/sync_2ff.sv
  rtl/reset_sync.sv rtl/sram_256x128.sv sim/fakeram_256x128.sv"
if compile capture_tb $capture; then
  for seed in 1 2 3 4; do
    run capture_tb PASS +seed=$seed
  done
fi

if [ $misses -eq 0 ]; then
  echo "capture unit tests: all runs as expected"
else
  echo "capture unit tests: $misses misses"
  exit 1
fi
