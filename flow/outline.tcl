# Outline and scan flops

source $::env(FLOW_DIR)/scan_swap.tcl

# Remove ABC's buffers before the cells are counted. The floorplan stage would remove them right after sizing
# the core (REMOVE_ABC_BUFFERS), which would leave the starting utilization short of its target.
remove_buffers

# Size the core so that cells and macros fill CORE_UTILIZATION_TARGET percent of it, with the die at
# OUTLINE_ASPECT (width to height) and a CORE_MARGIN ring between die and core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION_TARGET) }]

# Solve (aspect * h - 2m) (h - 2m) = core area for the die height h
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN)
set b [expr { -2.0 * $margin * ($aspect + 1.0) }]
set c [expr { 4.0 * $margin * $margin - $core_area }]
set die_height [expr { (-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]

# Round the core to whole rows and sites
set row_height 0.270
set site_width 0.054
set core_height [expr { round(($die_height - 2.0 * $margin) / $row_height) * $row_height }]
set die_height [expr { $core_height + 2.0 * $margin }]
set die_width [expr { round($aspect * $die_height / $site_width) * $site_width }]
set core_width [expr { $die_width - 2.0 * $margin }]

# Keep the outline fixed at RTL freeze, once flow/freeze_outline.txt names it
set freeze_file $::env(FLOW_DIR)/freeze_outline.txt
if { [file exists $freeze_file] } {
  set stream [open $freeze_file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*DIE_WIDTH_UM\s*=\s*([0-9.]+)} $line -> value] } { set die_width $value }
    if { [regexp {^\s*DIE_HEIGHT_UM\s*=\s*([0-9.]+)} $line -> value] } { set die_height $value }
  }
  close $stream
  set core_width [expr { $die_width - 2.0 * $margin }]
  set core_height [expr { $die_height - 2.0 * $margin }]
  puts [format "outline: fixed at RTL freeze, utilization %.1f%%" \
    [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.3f x %.3f um (%.4f:1)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr { $die_width / $die_height }]]
