# Pin placement by edge

# Each interface sits on the edge that faces its neighbour, and within the edge next to the unit that registers
# it: the reference tap low on the west edge beside its capture strip, the coefficient port high on the west
# edge beside the coefficient registers, the feedback port low on the east edge beside its FIFO, the packet
# link on the east half of the north edge over the link logic, and scan in the south centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_span { side low high } {
  return [format "%s:%.2f-%.2f" $side $low $high]
}

set_io_pin_constraint -region [pin_span left 2 [expr { 0.50 * $die_height }]] \
  -pin_names [ports_matching {ref_data* ref_valid}]
set_io_pin_constraint -region [pin_span left [expr { 0.50 * $die_height }] [expr { 0.56 * $die_height }]] \
  -pin_names [ports_matching {clk_tx rst_tx_n}]
set_io_pin_constraint -region [pin_span left [expr { 0.56 * $die_height }] [expr { $die_height - 2 }]] \
  -pin_names [ports_matching {coef_*}]

set_io_pin_constraint -region [pin_span right 2 [expr { 0.50 * $die_height }]] \
  -pin_names [ports_matching {fb_data* fb_valid}]
set_io_pin_constraint -region [pin_span right [expr { 0.50 * $die_height }] [expr { 0.60 * $die_height }]] \
  -pin_names [ports_matching {clk_orx rst_orx_n}]

set_io_pin_constraint -region [pin_span top [expr { 0.55 * $die_width }] [expr { $die_width - 2 }]] \
  -pin_names [ports_matching {pkt_* clk_ctl rst_ctl_n}]

set_io_pin_constraint -region [pin_span bottom [expr { 0.30 * $die_width }] [expr { 0.70 * $die_width }]] \
  -pin_names [ports_matching {scan_* test_mode}]
