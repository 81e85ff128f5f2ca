# Liberty files that the synthesis front end reads as black boxes when it elaborates rtl/ outside the flow:
# the TT RVT cells that the RTL instantiates by name (clock gates, clock muxes) and the SRAM models.
# Sourced by scripts/reset_xcheck.sh and scripts/rtl_equiv.sh; sets elaboration_libs.
elaboration_platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
elaboration_libs="$elaboration_platform/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  $elaboration_platform/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  $elaboration_platform/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
  $elaboration_platform/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
  $elaboration_platform/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  $elaboration_platform/fakeram_256x128.lib $elaboration_platform/fakeram_256x64.lib
  $elaboration_platform/fakeram7_128x64.lib"
for elaboration_lib in $elaboration_libs; do
  [ -f "$elaboration_lib" ] || { echo "FAIL: $elaboration_lib not found"; exit 1; }
done
