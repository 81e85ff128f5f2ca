# M6 to M8 via stacks

# pdngen would join each M8 strap to the M6 strap under it along its whole length, which fills M7 across every
# track. Instead, put one stack of two V6 and two V7 cuts on each strap next to every M5 strap of its net, on the
# nearest M7 track that is not kept for buses over the block. The M7 tracks lie at 0.016 + 0.064 k um and every
# track with k divisible by 3 is kept free. The M7 landing is longer than the cuts need, to meet the M7 minimum
# area.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7 [$tech findLayer M7]
set half_track [expr { [$m7 getWidth] / 2 }]
set half_landing [expr { round(0.082 * [$block getDbUnitsPerMicron]) }]
set cut_offset [expr { round(0.055 * [$block getDbUnitsPerMicron]) }]
set ::m7_track_offset [expr { round(0.016 * [$block getDbUnitsPerMicron]) }]
set ::m7_track_pitch [expr { round(0.064 * [$block getDbUnitsPerMicron]) }]
set half_pad 0
foreach box [$via67 getBoxes] {
  if { [[$box getTechLayer] getName] == "M6" } {
    set half_pad [expr { max($half_pad, -[$box xMin], [$box xMax]) }]
  }
}

# Move a position to the nearest free M7 track
proc free_track { x } {
  set track [expr { round(double($x - $::m7_track_offset) / $::m7_track_pitch) }]
  if { $track % 3 == 0 } {
    incr track
  }
  return [expr { $::m7_track_offset + $track * $::m7_track_pitch }]
}

# Step a position along free M7 tracks
proc next_free_track { x direction } {
  set x [expr { $x + $direction * $::m7_track_pitch }]
  if { round(double($x - $::m7_track_offset) / $::m7_track_pitch) % 3 == 0 } {
    set x [expr { $x + $direction * $::m7_track_pitch }]
  }
  return $x
}

proc strap_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach box [strap_boxes $net M5] {
    lappend columns [free_track [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
  set rails [strap_boxes $net M6]
  set stacks [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach strap [strap_boxes $net M8] {
    set y [expr { ([$strap yMin] + [$strap yMax]) / 2 }]
    foreach x [lsort -unique -integer $columns] {
      if { $x - $half_track < [$strap xMin] || $x + $half_track > [$strap xMax] } {
        continue
      }
      set below 0
      foreach rail $rails {
        if { [$rail xMin] <= $x && $x <= [$rail xMax] && [$rail yMin] <= $y && $y <= [$rail yMax] } {
          set below 1
          break
        }
      }
      if { !$below } {
        continue
      }

      # Keep the V6 pads on the rail
      # A rail ends at the last M5 strap of its net, and a stack moved off a kept track there would stick out
      # of the rail end and bend M6 (M6.AUX.3).
      while { $x + $half_pad > [$rail xMax] } {
        set x [next_free_track $x -1]
      }
      while { $x - $half_pad < [$rail xMin] } {
        set x [next_free_track $x 1]
      }
      odb::dbSBox_create $stacks $m7 [expr { $x - $half_track }] [expr { $y - $half_landing }] \
        [expr { $x + $half_track }] [expr { $y + $half_landing }] STRIPE
      foreach dy [list -$cut_offset $cut_offset] {
        odb::dbSBox_create $stacks $via67 $x [expr { $y + $dy }] STRIPE
        odb::dbSBox_create $stacks $via78 $x [expr { $y + $dy }] STRIPE
      }
      incr count
    }
  }
  puts "via stacks: $count from M6 to M8 on $net_name"
}
