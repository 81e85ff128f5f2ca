# Detailed-routing gcell grid
#
# The detailed router cuts the die into workers of a fixed number of gcells and keeps the workers of a pass
# until their batch is committed, so its memory follows the number of workers. DETAIL_ROUTE_GCELLS=N makes
# the gcells N times wider and taller for detailed routing alone, which gives it N x N times fewer and larger
# workers. The guides of global routing stay as they are. The post hook (route_gcells_restore.tcl) puts the
# global router's grid back before the database is written. The default, 1, leaves the grid untouched.

set gcell_scale [expr { [info exists ::env(DETAIL_ROUTE_GCELLS)] && $::env(DETAIL_ROUTE_GCELLS) != "" ?
  $::env(DETAIL_ROUTE_GCELLS) : 1 }]
if { ![string is integer -strict $gcell_scale] || $gcell_scale < 1 } {
  error "route_gcells: DETAIL_ROUTE_GCELLS must be a whole number of 1 or more, not '$gcell_scale'"
}
set ::route_gcells_saved {}
if { $gcell_scale > 1 } {
  set grid [[ord::get_db_block] getGCellGrid]
  if { $grid == "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1 } {
    error "route_gcells: the database has no gcell grid of one pattern in each direction"
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set ::route_gcells_saved [list $x_origin $x_count $x_step $y_origin $y_count $y_step]
  set new_x [expr { $x_count / $gcell_scale }]
  set new_y [expr { $y_count / $gcell_scale }]
  $grid resetGrid
  $grid addGridPatternX $x_origin $new_x [expr { $x_step * $gcell_scale }]
  $grid addGridPatternY $y_origin $new_y [expr { $y_step * $gcell_scale }]
  puts "route_gcells: gcell grid for detailed routing ${new_x} x ${new_y} of\
    [expr { $x_step * $gcell_scale }] x [expr { $y_step * $gcell_scale }] dbu (global routing ${x_count} x\
    ${y_count} of ${x_step} x ${y_step})"
} else {
  puts "route_gcells: gcell grid of global routing kept"
}
