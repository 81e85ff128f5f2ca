# Floorplan checks

# Stop the flow on a macro that is unplaced, off grid, outside the core or over another macro
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    utl::error FLW 920 "macro $name is not fixed"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    utl::error FLW 921 "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 922 "macro $name lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if { $other != $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] \
      && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax] } {
      utl::error FLW 923 "macros $name and [$other getName] overlap"
    }
  }
}
puts "floorplan check: [llength $macros] macros fixed, on grid, inside the core and apart"

# Stop the flow on a supply pin that no net reaches, or a supply net that the grid does not join
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open
      if { $open <= 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open > 0 } {
  utl::error FLW 924 "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "floorplan check: every supply pin connected, VDD and VSS grids whole"
