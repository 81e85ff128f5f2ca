# Detailed-routing memory probe
#
# Runs the first pass of the detailed router on a copy of a global-routed database and leaves the memory figures
# in the router's own log lines (DRT-0267 after each preparation step, and "memory =" at every tenth of the
# pass). Stop it once the figures wanted are printed; nothing is written back.
#
#   PROBE_ODB=build/flow/results/asap7/grackle_dpd/base/5_1_grt.odb PROBE_THREADS=8 \
#     openroad -no_init -no_splash -exit scripts/drt_memory_probe.tcl
#
# PROBE_NO_M7_OBSTRUCTIONS=1 removes the M7 track-reservation obstructions first. Run it with
# LD_PRELOAD=<jemalloc> or MALLOC_ARENA_MAX=<n> to try another allocator setting.
#
# PROBE_STEP=<nine comma-separated values> runs the first pass in the router's single-step mode with its own
# search-and-repair arguments instead of the router's first iteration. The router's step_dr takes them in the
# order of its search-and-repair arguments: worker size in gcells, offset, maze end iteration, DRC cost, marker
# cost, fixed-shape cost, marker decay, rip-up mode and follow-guide, e.g. PROBE_STEP=3,0,3,8,0,0,0.95,1,1.
# Only the worker size was varied; the other eight values are a first pass's as far as the figures go and were
# not taken from the router's own first iteration, whose values it does not print.

foreach name {PROBE_ODB PROBE_THREADS} {
  if { ![info exists ::env($name)] } {
    puts "drt_memory_probe: $name is not set"
    exit 1
  }
}
read_db $::env(PROBE_ODB)
set_thread_count $::env(PROBE_THREADS)
set block [ord::get_db_block]
set counts [dict create]
foreach obstruction [$block getObstructions] {
  dict incr counts [[[$obstruction getBBox] getTechLayer] getName]
}
puts "drt_memory_probe: routing obstructions by layer: $counts"
if { [info exists ::env(PROBE_NO_M7_OBSTRUCTIONS)] && $::env(PROBE_NO_M7_OBSTRUCTIONS) } {
  set removed 0
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] == "M7" } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "drt_memory_probe: $removed M7 obstructions removed"
}
if { [info exists ::env(PROBE_STEP)] && $::env(PROBE_STEP) != "" } {
  set step [split $::env(PROBE_STEP) ,]
  if { [llength $step] != 9 } {
    puts "drt_memory_probe: PROBE_STEP needs nine values, got [llength $step]"
    exit 1
  }
  detailed_route -single_step_dr -verbose 1
  puts "drt_memory_probe: step_dr $step"
  drt::step_dr {*}$step
} else {
  detailed_route -droute_end_iter 1 -verbose 1
}
puts "drt_memory_probe: first pass done"
