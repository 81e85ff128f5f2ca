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
    }
  }
}
detailed_placement
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# Swap the clock gates to SLVT
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    use_slvt $inst
  }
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
