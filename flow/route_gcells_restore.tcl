# Puts back the gcell grid of global routing after detailed routing (see route_gcells.tcl)

if { [llength $::route_gcells_saved] == 6 } {
  lassign $::route_gcells_saved x_origin x_count x_step y_origin y_count y_step
  set grid [[ord::get_db_block] getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX $x_origin $x_count $x_step
  $grid addGridPatternY $y_origin $y_count $y_step
  puts "route_gcells: gcell grid of global routing restored, ${x_count} x ${y_count} of ${x_step} x ${y_step} dbu"
}
