# Clock tree preparation

set block [ord::get_db_block]

proc use_slvt { inst } {
  set master [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]
  if { $twin != $master } {
    replace_cell [$inst getName] $twin
    puts "clock tree: [$inst getName] $master to $twin"
  }
}

# Place each clock mux next to its port and swap it to SLVT
# The placer pulls a mux to the middle of its thousands of sinks, and so does the tree builder unless the mux is
# fixed. The port then drives a long wire through repair buffers ahead of the tree. From the edge, the tree
# itself carries the clock inward.
set core [$block getCoreArea]
set root_drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set port_box [$port getBBox]
    while { 1 } {
      set repeaters {}
      foreach iterm [[$port getNet] getITerms] {
        if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          lappend repeaters [[$iterm getInst] getName]
        }
      }
      if { ![llength $repeaters] } {
        break
      }
      puts "clock tree: removing $repeaters from [$port getName]"
      remove_buffers {*}$repeaters
    }
    foreach iterm [[$port getNet] getITerms] {
      set mux [$iterm getInst]
      set width [[$mux getMaster] getWidth]
      set height [[$mux getMaster] getHeight]
      set x [expr { min(max([$port_box xCenter], [$core xMin]), [$core xMax] - $width) }]
      set y [expr { min(max([$port_box yCenter], [$core yMin]), [$core yMax] - $height) }]
      $mux setLocation $x $y
      use_slvt $mux
      puts "clock tree: [$mux getName] placed at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] um"

      # Keep the select inverter beside its mux
      set inverter [$block findInst [regsub {u_mux$} [$mux getName] u_select_inverter]]
      if { $inverter != "NULL" } {
        $inverter setLocation $x [expr { $y > [$core yMin] + $height ? $y - $height : $y + $height }]
      }

      # Drive the root from a large buffer beside the mux
      # The mux alone drives the first long wires into the core with a slow edge, which cost about 90 ps of
      # insertion on clk_tx.
      set root [[$mux findITerm Y] getNet]
      set inner [odb::dbNet_create $block [$root getName]_mux]
      $inner setSigType CLOCK
      [$mux findITerm Y] disconnect
      [$mux findITerm Y] connect $inner
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] [$mux getName]_driver]
      [$driver findITerm A] connect $inner
      [$driver findITerm Y] connect $root
      $driver setLocation [expr { $x + $width <= [$core xMax] - [[$driver getMaster] getWidth] ? $x + $width : \
        $x - [[$driver getMaster] getWidth] }] $y
      $driver setPlacementStatus PLACED
      lappend root_drivers $driver
    }
  }
}

# Put each lockup latch beside the flop that drives it
# The placer leaves a latch halfway along the chain, away from its clock, and its clock pin then slews on a long
# leaf wire.
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if { $driver != "NULL" } {
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Buffer the test ports along their way
# test_mode and scan_clk reach the clock muxes at three edges, and the scan ports the first and last flops of
# their chains anywhere in the core. The flow's repair leaves these nets alone because the functional mode holds
# them constant or gives them no clock, so each load group gets a chain of buffers from the port, one every 45 um.
set micron [$block getDbUnitsPerMicron]
set step [expr { 45 * $micron }]

proc path_points { x0 y0 x1 y1 first step } {
  set length [expr { abs($y1 - $y0) + abs($x1 - $x0) }]
  set points {}
  for { set distance $first } { $distance < $length - $step / 4 } { set distance [expr { $distance + $step }] } {
    if { $distance <= abs($y1 - $y0) } {
      lappend points [list $x0 [expr { $y0 + ($y1 > $y0 ? $distance : -$distance) }]]
    } else {
      set along [expr { $distance - abs($y1 - $y0) }]
      lappend points [list [expr { $x0 + ($x1 > $x0 ? $along : -$along) }] $y1]
    }
  }
  return $points
}

proc buffer_chain { net points cell prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_${index}_y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  return $net
}

proc port_buffers { port } {
  set names {}
  foreach iterm [[$port getNet] getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

foreach port [$block getBTerms] {
  set name [$port getName]
  if { ![string match {scan_in*} $name] && ![string match {scan_out*} $name] && $name != "test_mode" \
    && $name != "scan_clk" } {
    continue
  }
  set cell [expr { $name == "scan_clk" ? "BUFx4_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R" }]
  set prefix [string map {[ _ ] {}} $name]_repeater
  set port_box [$port getBBox]
  set port_x [$port_box xCenter]
  set port_y [expr { min(max([$port_box yCenter], [$core yMin]), [$core yMax]) }]

  # Outputs: one chain from the driver to the port
  if { [$port getIoType] == "OUTPUT" } {
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    if { [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1 } {
      set input [[[$driver getInst] findITerm A] getNet]
      $port disconnect
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set net $input
      $port connect $net
      set driver [$net getFirstOutput]
    }
    lassign [[$driver getInst] getLocation] x y
    set points [lreverse [path_points $port_x $port_y $x $y [expr { 2 * $micron }] $step]]
    $port disconnect
    $port connect [buffer_chain $net $points $cell $prefix]
    puts "test ports: $name driven through [llength $points] buffers"
    continue
  }

  # Inputs: one chain to each group of loads
  for { set round 0 } { $round < 4 && [llength [set names [port_buffers $port]]] } { incr round } {
    remove_buffers {*}$names
  }
  set groups {}
  foreach iterm [[$port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] group_x group_y members
      if { abs($group_x - $x) + abs($group_y - $y) < 30 * $micron } {
        lappend members $iterm
        lset groups $index [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  set index 0
  foreach group $groups {
    lassign $group x y members
    set points [path_points $port_x $port_y $x $y [expr { 2 * $micron }] $step]
    set net [buffer_chain [$port getNet] $points $cell ${prefix}_$index]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    puts "test ports: $name to [llength $members] loads through [llength $points] buffers"
    incr index
  }
}

# Repair the nets behind test_mode
# The functional mode holds test_mode low, and repair passes over nets that are constant there, such as the
# reset bypass that shift mode uses. Release it for one round of design repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# Move each clock gate to the centre of its registers' bounding box and make it an SLVT ICGx4
# The tree builder roots each gated tree at the centre of its sinks' bounding box, so the gate sits at the root.
# At the mean position of its registers, the lanes' gate lay 47 um east of its root, and the clock ran out to
# the gate and back before the tree began. In the tree trials on the placement of run r12, the bounding-box centre
# took clk_tx from 354.6 to 343.8 ps of insertion (registers, SS), because the register tree, which the builder
# delays to match the gated trees, needed less delay as well.
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sinks 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$sink getInst] != $inst } {
      lassign [[$sink getInst] getLocation] x y
      if { !$sinks } {
        lassign [list $x $y $x $y] x_min y_min x_max y_max
      }
      set x_min [expr { min($x_min, $x) }]
      set y_min [expr { min($y_min, $y) }]
      set x_max [expr { max($x_max, $x) }]
      set y_max [expr { max($y_max, $y) }]
      incr sinks
    }
  }
  if { $sinks } {
    $inst setLocation [expr { ($x_min + $x_max) / 2 }] [expr { ($y_min + $y_max) / 2 }]
  }
  replace_cell [$inst getName] ICGx4_ASAP7_75t_SL
  puts "clock tree: [$inst getName] as ICGx4_ASAP7_75t_SL at the centre of its $sinks registers"
}

detailed_placement
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
foreach driver $root_drivers {
  $driver setPlacementStatus FIRM
}

# Estimate clock wires on M5, where they are routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers that feed
# them. The post hook hangs each pin on a leaf of the register tree instead.
set ::sram_clock_roots {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [sta::is_clock $pin] } {
      dict set ::sram_clock_roots [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [dict size $::sram_clock_roots] SRAM clock pins taken off the tree"
