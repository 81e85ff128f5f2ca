# Hold-fix cell area by clock domain

set limit_percent 10.0
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
  "build/flow/results/asap7/grackle_dpd/base/6_final.odb" }]
set sdc [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/grackle_dpd_flow.sdc" }]
set out [expr { [info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/flow/own" }]

proc fail { text } {
  puts "FAIL hold_fix_area: $text"
  exit 1
}

foreach file [list $database $sdc scripts/corner_libraries.tcl] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}

# Load the design with the flow's constraints
# The flow's SDC leaves the scan enable free, so that hold buffers on scan paths reach their flops too.
puts "hold_fix_area: reading $database"
read_db $database
source scripts/corner_libraries.tcl
read_corner_libraries SS
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Sum the standard-cell area
# Taps, fill and decaps are physical only and are left out, as are the SRAM macros.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set block [ord::get_db_block]
set square_um [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in $physical } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / $square_um }]
  set cell_area [expr { $cell_area + $area }]

  # Hold repair names its buffers hold<number>
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend hold_cells [list [$inst getName] $area]
  }
}
if { $cell_area == 0.0 } {
  fail "no standard cells in $database"
}
if { ![llength $hold_cells] } {
  fail "no cell named hold<number>, so the hold repair's cells cannot be told apart"
}
puts [format "hold_fix_area: standard-cell area %.1f um2, %d hold-fix cells" $cell_area [llength $hold_cells]]

# Find the clock of every register and SRAM
set clock_of {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  dict set clock_of [get_full_name [get_cells -of_objects $pin]] [lsort -unique $clocks]
}

# Give each hold-fix cell the domain of the registers that it serves
# These are the timing endpoints in its fanout. An output port counts under the clock of the data that reaches
# it. Scan inputs (SI and SE pins, lockup latches and the scan outputs) only capture while the chains shift, so
# their endpoints count under scan_clk. A cell whose endpoints lie in several domains is shared.
set domains {}
foreach entry $hold_cells {
  lassign $entry name area
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set clocks {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set end_name [get_full_name $end]
    if { [string first / $end_name] < 0 } {
      if { [string match scan_out* $end_name] } {
        lappend clocks scan_clk
        continue
      }
      foreach clock [get_property $end clock_domains] {
        lappend clocks [get_name $clock]
      }
      continue
    }
    set cell [get_cells -of_objects $end]
    if { [get_property $end lib_pin_name] in {SI SE} || [string match DLL* [get_property $cell ref_name]] } {
      lappend clocks scan_clk
      continue
    }
    set inst [get_full_name $cell]
    if { [dict exists $clock_of $inst] } {
      lappend clocks {*}[dict get $clock_of $inst]
    }
  }
  set clocks [lsort -unique $clocks]
  set domain [expr { [llength $clocks] == 1 ? $clocks : ([llength $clocks] ? "shared" : "unassigned") }]
  set keys [list $domain]
  if { $domain == "shared" } {
    lappend keys "shared [join $clocks +]"
  }
  foreach key $keys {
    dict update domains $key record {
      if { ![info exists record] } {
        set record {0 0.0}
      }
      lassign $record count total
      set record [list [incr count] [expr { $total + $area }]]
    }
  }
}

# Write the report by domain
# Every clock gets a row, even an empty one, and each set of domains that shares cells a row after the total
# of shared cells.
set hold_area 0.0
foreach entry $hold_cells {
  set hold_area [expr { $hold_area + [lindex $entry 1] }]
}
set rows {clk_tx clk_orx clk_ctl scan_clk shared}
foreach key [lsort [dict keys $domains]] {
  if { $key ni $rows } {
    lappend rows $key
  }
}
file mkdir $out
set report [file join $out hold_fix_area.csv]
set handle [open $report w]
puts $handle "domain,cells,area_um2,percent_of_hold_fix_area,percent_of_standard_cell_area"
puts [format "hold_fix_area: %-30s %6s %10s %8s %9s" domain cells "area um2" "of fix" "of cells"]
foreach domain $rows {
  lassign [expr { [dict exists $domains $domain] ? [dict get $domains $domain] : {0 0.0} }] count area
  set fix_share [expr { $hold_area > 0 ? 100.0 * $area / $hold_area : 0.0 }]
  set cell_share [expr { 100.0 * $area / $cell_area }]
  puts $handle [format "%s,%d,%.2f,%.2f,%.2f" $domain $count $area $fix_share $cell_share]
  puts [format "hold_fix_area: %-30s %6d %10.2f %7.2f%% %8.2f%%" $domain $count $area $fix_share $cell_share]
}
set share [expr { 100.0 * $hold_area / $cell_area }]
puts $handle [format "all,%d,%.2f,100.00,%.2f" [llength $hold_cells] $hold_area $share]
puts $handle [format "standard cells,,%.2f,,100.00" $cell_area]
close $handle
puts [format "hold_fix_area: %-30s %6d %10.2f %7.2f%% %8.2f%%" all [llength $hold_cells] $hold_area 100.0 $share]
puts "hold_fix_area: report written to $report"

set figures [format "hold-fix cells %.1f um2, %.2f%% of %.1f um2 standard-cell area, limit %.0f%%" $hold_area $share \
  $cell_area $limit_percent]
if { $share > $limit_percent } {
  puts "FAIL hold_fix_area: $figures"
  exit 1
}
puts "PASS hold_fix_area: $figures"
