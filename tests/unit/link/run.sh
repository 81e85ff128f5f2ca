#!/bin/sh
# Build and run the control link unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/link/unit"
mkdir -p "$build"

echo "building ctl_link_tb in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ctl_link_tb -Mdir "$build/obj" -o ctl_link_tb \
  "$root/tests/unit/link/ctl_link_tb.sv" \
  "$root/rtl/ctl_link.sv" "$root/rtl/ctl_framer.sv" "$root/rtl/ctl_responder.sv" \
  "$root/rtl/ctl_parser.sv" "$root/rtl/ctl_regfile.sv" \
  "$root/rtl/async_fifo.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "LINK TESTS FAIL: build"; exit 1; }

failed=0
for group in ${*:-registers framing resets}; do
  for seed in 1 2; do
    echo "running $group, seed $seed"
    if ! "$build/obj/ctl_link_tb" +test="$group" +verilator+seed+$seed > "$build/$group.$seed.log" 2>&1; then
      failed=1
    fi
    grep -E "^(test |ERROR|  rst_|LINK TESTS|[0-9]+ checks)" "$build/$group.$seed.log" | head -40
    grep -q "^LINK TESTS PASS" "$build/$group.$seed.log" || failed=1
  done
done

if [ "$failed" -ne 0 ]; then
  echo "LINK TESTS FAIL"
  exit 1
fi
echo "LINK TESTS PASS"
