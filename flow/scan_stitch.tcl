# Scan chain stitching by placement

# Release the engine region of global placement
source $::env(FLOW_DIR)/place_region.tcl
engine_region_remove

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Name the clock domain of a clock pin: the clock mux, port or other driver that the clock net reaches going back
# through clock gates, buffers and inverters
proc clock_domain { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return "none"
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [lindex [split [$inst getName] .] 0]
    }
  }
  return "none"
}

# Name the flop behind a data pin, going back through buffers and inverters
proc data_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Collect the scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set name [$inst getName]
    dict set flops $name domain [clock_domain [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict set flops $name x $x
    dict set flops $name y $y
  }
}

# Find each synchronizer's first stage: a flop fed from a register of another domain or from a reset pin. Its
# second stage must follow it in the chain, so that the first stage feeds nothing but the second and a chain
# never ends on it.
set follower {}
set led {}
foreach name [dict keys $flops] {
  set source [data_source [[$block findInst $name] findITerm D]]
  set foreign 0
  if { [string match port:rst_* $source] } {
    set foreign 1
  } elseif { [string match port:* $source] } {
    set foreign 0
  } elseif { [dict exists $flops $source] } {
    set foreign [expr { [dict get $flops $source domain] != [dict get $flops $name domain] }]
  } elseif { $source != "" && [string match DFFASRHQN* [[[$block findInst $source] getMaster] getName]] } {
    set foreign [expr { [clock_domain [[$block findInst $source] findITerm CLK]] != [dict get $flops $name domain] }]
  }
  if { !$foreign } {
    continue
  }
  set qn_net [[[$block findInst $name] findITerm QN] getNet]
  foreach load [$qn_net getITerms] {
    set next_name [[$load getInst] getName]
    if { $next_name == $name } {
      continue
    }
    if { ![dict exists $flops $next_name] && [regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]] } {
      foreach inverter_load [[[[$load getInst] findITerm Y] getNet] getITerms] {
        set candidate [[$inverter_load getInst] getName]
        if { [dict exists $flops $candidate] && [[$inverter_load getMTerm] getName] == "D" } {
          set next_name $candidate
        }
      }
    }
    if { [dict exists $flops $next_name] && ![dict exists $led $next_name] } {
      dict set follower $name $next_name
      dict set led $next_name $name
      break
    }
  }
}
puts "scan stitch: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# Put the largest domain in the middle, so that a chain passes only between it and each smaller domain. The SDC
# bounds those crossings, while two small domains may have no path and so no bound between them.
set sizes {}
dict for {name info} $flops {
  dict incr sizes [dict get $info domain]
}
set by_size [lmap pair [lsort -integer -index 1 [lsort -index 0 [lmap {domain count} $sizes { list $domain $count }]]] {
  lindex $pair 0
}]
set domains [concat [lindex $by_size 0] [lindex $by_size end] [lrange $by_size 1 end-1]]

# Order each domain along a serpentine of horizontal bands, so that neighbours in a chain are neighbours on the
# die. A synchronizer pair moves as one unit at its first stage's place.
set core [$block getCoreArea]
set band [expr { ([$core yMax] - [$core yMin]) / (2 * $chain_count) }]
set order {}
foreach domain $domains {
  set units {}
  dict for {name info} $flops {
    if { [dict get $info domain] != $domain || [dict exists $led $name] } {
      continue
    }
    set row [expr { int(([dict get $info y] - [$core yMin]) / $band) }]
    set x [dict get $info x]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend units [list $row $key $name]
  }
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    set name [lindex $unit 2]
    lappend order $name
    while { [dict exists $follower $name] } {
      set name [dict get $follower $name]
      lappend order $name
    }
  }
  puts "scan stitch: domain $domain ends at position [llength $order]"
}

# Cut the order into chains of equal length, moving a cut past any first stage
set total [llength $order]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr { ($chain + 1) * $total / $chain_count }]
  while { $end < $total && $end > 0 && [dict exists $follower [lindex $order [expr { $end - 1 }]]] } {
    incr end
  }
  lappend chains [lrange $order $start [expr { $end - 1 }]]
  set start $end
}

# Return the flop's output net, making one if it has none
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out, with a lockup latch wherever the clock domain changes. The latch
# is transparent while the earlier flop's clock is low, so the later flop still takes the old bit when its clock
# arrives up to half a period late.
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set from_net $scan_in_net
  foreach name $members {
    set inst [$block findInst $name]
    if { $previous != "" && [dict get $flops $previous domain] != [dict get $flops $name domain] } {
      set earlier [$block findInst $previous]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm CLK] connect [[$earlier findITerm CLK] getNet]
      [$latch findITerm D] connect $from_net
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [expr { ([dict get $flops $previous x] + [dict get $flops $name x]) / 2 }] \
        [expr { ([dict get $flops $previous y] + [dict get $flops $name y]) / 2 }]
      $latch setPlacementStatus PLACED
      set from_net $latch_net
      incr latches
    }
    [$inst findITerm SI] connect $from_net
    set from_net [output_net $inst]
    set previous $name
  }

  # Drive scan_out from the last flop in place of the RTL's tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  set driver [$tied_net getFirstOutput]
  if { [llength [$tied_net getITerms]] == 1 && $driver != "NULL" } {
    odb::dbInst_destroy [$driver getInst]
  }
  if { [llength [$tied_net getITerms]] == 0 } {
    odb::dbNet_destroy $tied_net
  }
  $scan_out connect $from_net
  puts "scan stitch: chain $chain has [llength $members] flops from [lindex $members 0] to [lindex $members end]"
}
puts "scan stitch: $total flops in $chain_count chains, $latches lockup latches"

# Write the chains for the scan shift simulation, one line per chain from scan_in to scan_out
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  puts $chain_file "$chain [lindex $chains $chain]"
}
close $chain_file

# Buffer the scan enable by placement
# Groups of 16 flops that follow one another in a chain sit close together, so each group gets a leaf buffer at
# its centre, and groups of 24 leaves a branch buffer, which scan_en drives. The resize step then sees a net of
# a few dozen pins instead of one that reaches every scan flop.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
unset_dont_touch [get_nets scan_en]

# Place a buffer at the centre of its loads and move the loads onto its output
proc drive_group { master name input_net iterms } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_net"]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set leaf_inputs {}
set group {}
set leaves 0
foreach name [concat {*}$chains] {
  lappend group [[$block findInst $name] findITerm SE]
  if { [llength $group] == 16 } {
    lappend leaf_inputs [drive_group $leaf_master "scan_enable_leaf_$leaves" $scan_enable $group]
    set group {}
    incr leaves
  }
}
if { [llength $group] } {
  lappend leaf_inputs [drive_group $leaf_master "scan_enable_leaf_$leaves" $scan_enable $group]
  incr leaves
}
set branches 0
for { set first 0 } { $first < [llength $leaf_inputs] } { incr first 24 } {
  drive_group $branch_master "scan_enable_branch_$branches" $scan_enable \
    [lrange $leaf_inputs $first [expr { $first + 23 }]]
  incr branches
}
puts "scan stitch: scan_en drives $branches branch buffers and $leaves leaf buffers"
