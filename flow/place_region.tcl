# Engine placement region

# Hold the lanes and the solver in the north centre while global placement runs, because the placer otherwise
# splits the lanes on some netlists and the pair sums and the solver's reduction stretch across the die. The
# global placer honours a region only as a power-domain group. Take the region away again after global placement,
# so that repair, legalization and the clock tree see no fence.
set ::engine_region_name engine
set ::engine_region_pattern {^u_mac_array\.|^u_cg_solver\.}
set ::engine_region_box {40.0 90.0 224.0 211.14}

proc engine_region_is_cell { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] } {
    return 0
  }
  return [expr { [$master getType] == "CORE" }]
}

proc engine_region_is_register { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Collect the engine's registers and named cells, then every cell whose loads all belong to it
proc engine_region_members { block pattern } {
  set members [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if { [engine_region_is_cell $inst] && [regexp $pattern [$inst getName]] } {
      dict set members [$inst getName] $inst
      lappend queue $inst
    }
  }

  while { [llength $queue] > 0 } {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        set driver [$net getFirstOutput]
        if { $driver == "NULL" } {
          continue
        }
        set candidate [$driver getInst]
        set name [$candidate getName]
        if { [dict exists $members $name] || ![engine_region_is_cell $candidate]
             || [engine_region_is_register $candidate] } {
          continue
        }
        set inside 1
        foreach output [$candidate getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $members [[$load getInst] getName]] } {
              set inside 0
              break
            }
          }
          if { [llength [[$output getNet] getBTerms]] > 0 } {
            set inside 0
          }
          if { !$inside } {
            break
          }
        }
        if { $inside } {
          dict set members $name $candidate
          lappend next $candidate
        }
      }
    }
    set queue $next
  }
  return [dict values $members]
}

proc engine_region_create { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::engine_region_box x0 y0 x1 y1

  # Make the region and its group
  set region [odb::dbRegion_create $block $::engine_region_name]
  set box [odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  set box_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  set group [odb::dbGroup_create $region $::engine_region_name]
  set domain [odb::dbPowerDomain_create $block $::engine_region_name]
  $domain setGroup $group

  # Put the macros inside the box in the group too, since the placer counts only a group's own fixed cells as
  # obstacles in its region. A macro that the box cuts would lose its outer part as an obstacle for every other
  # cell, so the box must hold each macro whole or not at all.
  foreach inst [$block getInsts] {
    set macro [$inst getBBox]
    if { ![[$inst getMaster] isBlock] || [$macro xMin] >= [$box xMax] || [$macro xMax] <= [$box xMin]
         || [$macro yMin] >= [$box yMax] || [$macro yMax] <= [$box yMin] } {
      continue
    }
    if { [$macro xMin] < [$box xMin] || [$macro xMax] > [$box xMax] || [$macro yMin] < [$box yMin]
         || [$macro yMax] > [$box yMax] } {
      utl::error FLW 3 "Engine region $::engine_region_box cuts [$inst getName]"
    }
    $group addInst $inst
    set box_area [expr { $box_area - double([$macro getDX]) * [$macro getDY] / $dbu / $dbu }]
    puts "Engine region: [$inst getName] stands in it"
  }

  # Add the engine's cells
  set area 0.0
  set members [engine_region_members $block $::engine_region_pattern]
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  puts [format "Engine region %s: %d cells, %.0f um2 in %.0f um2 beside the macros (%.1f%%)" \
    $::engine_region_box [llength $members] $area $box_area [expr { 100.0 * $area / $box_area }]]
  if { [llength $members] == 0 } {
    utl::error FLW 1 "Engine region: no cell matches $::engine_region_pattern"
  }
}

proc engine_region_remove { } {
  set block [ord::get_db_block]
  set domain [$block findPowerDomain $::engine_region_name]
  set region [$block findRegion $::engine_region_name]
  if { $domain == "NULL" || $region == "NULL" } {
    utl::error FLW 2 "Engine region $::engine_region_name not found after global placement"
  }
  odb::dbPowerDomain_destroy $domain
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Engine region removed"
}
