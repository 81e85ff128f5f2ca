#!/bin/bash
# Kit cell models for gate-level simulation

set -eu

out=${1:?usage: $0 OUTPUT_FOLDER}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
families="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020"

if [ ! -d "$cells" ]; then
  echo "sim_cell_models: no kit cell models in $cells" >&2
  exit 1
fi
mkdir -p "$out"

for vt in R L SL; do
  for family in $families; do
    source_file=$cells/asap7sc7p5t_$family.v
    target=$out/${family%%_*}_$vt.v
    [ -f "$source_file" ] || { echo "sim_cell_models: missing $source_file" >&2; exit 1; }

    # Rename the RVT models for LVT and SLVT, which the kit does not ship. Give every flop and latch output
    # 20 ps: the models have no delays once the specify blocks are dropped, and a zero-delay flop lets a clock
    # that arrives a few delta cycles late, behind a gate or a buffer, take the new value of its neighbour. Drop
    # the gates that only feed timing-check conditions, which halves the events in a shift.
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.02 (\2,/' \
      -e '/Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' "$source_file" > "$target"
    echo "$target"
  done

  # Physical-only cells
  sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$cells/empty.v" > "$out/EMPTY_$vt.v"
  echo "$out/EMPTY_$vt.v"
done
