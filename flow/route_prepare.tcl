# Global routing preparation

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

# Keep every third M7 track free for buses over the block
# The kept tracks are those with an index divisible by 3 from the grid's first track, as in the power grid's
# via stacks. The final DEF and the abstract leave these obstructions out.
set grid [$block findTrackGrid $m7]
set origin [lindex [$grid getGridPatternX 0] 0]
set count [lindex [$grid getGridPatternX 0] 1]
set pitch [lindex [$grid getGridPatternX 0] 2]
set half_track [expr { [$m7 getWidth] / 2 }]
set kept {}
for { set track 0 } { $track < $count } { incr track 3 } {
  set x [expr { $origin + $track * $pitch }]
  odb::dbObstruction_create $block $m7 [expr { $x - $half_track }] [$die yMin] [expr { $x + $half_track }] [$die yMax]
  lappend kept $x
}
puts "M7 reservation: [llength $kept] of $count tracks kept free"

# Check that no power grid shape on M7 covers a kept track
set crossings 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m7 } {
        continue
      }
      set first [expr { int(ceil(double([$box xMin] - $half_track - $origin) / ($pitch * 3))) }]
      set x [expr { $origin + $first * $pitch * 3 }]
      if { $x - $half_track < [$box xMax] } {
        incr crossings
      }
    }
  }
}
if { $crossings } {
  utl::error FLW 802 "$crossings power grid shapes on M7 cover tracks kept for buses over the block"
}

# Route clock nets on M5 and M6
set_routing_layers -clock M5-M6

# Set the routing capacity by layer
# These values are set here and not at the floorplan, because global placement reads them too.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
