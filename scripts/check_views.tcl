# Hand-off views read back

set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set platform [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] \
  platforms asap7]

proc fail { text } {
  puts "FAIL views $::step: $text"
  exit 1
}

# Clocks and ports of the functional mode, as the chip level clocks them
# Periods in ps; inputs and outputs of each clock by name pattern.
set interfaces {
  clk_tx 1017.25 {ref_data[*] ref_valid} {coef_data[*] coef_addr[*] coef_strobe}
  clk_orx 1017.25 {fb_data[*] fb_valid} {}
  clk_ctl 2500 {pkt_in_data[*] pkt_in_valid pkt_out_ready} {pkt_in_ready pkt_out_data[*] pkt_out_valid}
}

if { $step == "macro" } {
  set corners {ss tt ff}

  # Read the abstract and the three timing models
  puts "views macro: reading grackle_dpd.lef and the SS, TT and FF models"
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  if { [catch { read_lef $views/grackle_dpd.lef } error] } {
    fail "grackle_dpd.lef: $error"
  }
  set master [[ord::get_db] findMaster grackle_dpd]
  if { $master == "NULL" || [$master getType] != "BLOCK" } {
    fail "grackle_dpd.lef defines no block grackle_dpd"
  }
  define_corners {*}$corners
  foreach corner $corners {
    if { [catch { read_liberty -corner $corner $views/grackle_dpd_$corner.lib } error] } {
      fail "grackle_dpd_$corner.lib: $error"
    }
    if { [get_lib_cells -quiet grackle_dpd_$corner/grackle_dpd] == "" } {
      fail "grackle_dpd_$corner.lib has no cell grackle_dpd in a library grackle_dpd_$corner"
    }
  }

  # Compare the pins of the abstract and of each model
  # write_timing_model lists the supply pins as plain inputs, so they are left out of the comparison.
  set abstract_pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  foreach corner $corners {
    set model_pins {}
    foreach port [get_lib_pins grackle_dpd_$corner/grackle_dpd/*] {
      if { ![$port is_bus] && [get_name $port] ni {VDD VSS} } {
        dict set model_pins [get_name $port] [get_property $port direction]
      }
    }
    set differ {}
    foreach name [lsort -unique [concat [dict keys $abstract_pins] [dict keys $model_pins]]] {
      set in_abstract [expr { [dict exists $abstract_pins $name] ? [dict get $abstract_pins $name] : "missing" }]
      set in_model [expr { [dict exists $model_pins $name] ? [dict get $model_pins $name] : "missing" }]
      if { $in_abstract != $in_model } {
        lappend differ "$name ($in_abstract in the abstract, $in_model in the model)"
      }
    }
    if { [llength $differ] } {
      fail "grackle_dpd_$corner.lib and grackle_dpd.lef differ in [llength $differ] pins: [lrange $differ 0 4]"
    }
  }
  puts "views macro: [dict size $abstract_pins] signal pins alike in the abstract and the three models"

  # Write a wrapper netlist that instantiates the block
  set widths {}
  foreach name [dict keys $abstract_pins] {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
      set width [expr { [dict exists $widths $base] ? max([dict get $widths $base], $index + 1) : $index + 1 }]
      dict set widths $base $width
      dict set directions $base [dict get $abstract_pins $name]
    } else {
      dict set widths $name 0
      dict set directions $name [dict get $abstract_pins $name]
    }
  }
  file mkdir $out
  set wrapper $out/grackle_dpd_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module grackle_dpd_wrapper ([join [lsort [dict keys $widths]] {, }]);"
  foreach name [lsort [dict keys $widths]] {
    set width [dict get $widths $name]
    puts $channel "  [dict get $directions $name] [expr { $width ? "\[[expr { $width - 1 }]:0\] " : "" }]$name;"
  }
  set connections [lmap name [lsort [dict keys $widths]] { format ".%s(%s)" $name $name }]
  puts $channel "  grackle_dpd u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if { [catch { link_design grackle_dpd_wrapper } error] } {
    fail "wrapper with the block does not link: $error"
  }
  set instance [[ord::get_db_block] findInst u_block]
  if { $instance == "NULL" || [[$instance getMaster] getName] != "grackle_dpd" } {
    fail "the wrapper's instance u_block is no grackle_dpd"
  }
  puts [format "views macro: wrapper links u_block, a %.3f x %.3f um block" \
    [expr { [$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }] \
    [expr { [$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]

  # Clock the ports with zero outside delay
  # Slack then gives each pin's own requirement: setup is the period less the maximum slack, hold the negated
  # minimum slack, and clock to output the period less the maximum slack, or the minimum slack.
  set clock_names {}
  foreach { clock period inputs outputs } $interfaces {
    create_clock -name $clock -period $period [get_ports $clock]
    lappend clock_names $clock
    if { [llength $inputs] } {
      set_input_delay 0 -clock $clock [get_ports $inputs]
    }
    if { [llength $outputs] } {
      set_output_delay 0 -clock $clock [get_ports $outputs]
    }
  }
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clock_names { list -group $clock }]]
  set_propagated_clock [all_clocks]

  # Find every port's paths at each corner
  set untimed {}
  set table {}
  foreach corner $corners {
    foreach { clock period inputs outputs } $interfaces {
      foreach { kind patterns } [list input $inputs output $outputs] {
        if { ![llength $patterns] } {
          continue
        }
        set worst_max ""
        set worst_min ""
        foreach port [get_ports $patterns] {
          set name [get_full_name $port]
          set direction [expr { $kind == "input" ? "-from" : "-to" }]
          set slacks {}
          foreach side {max min} {
            set ends [find_timing_paths $direction $port -path_delay $side -scenes $corner]
            if { [llength $ends] } {
              lappend slacks [sta::time_sta_ui [[lindex $ends 0] slack]]
            }
          }
          if { [llength $slacks] != 2 } {
            lappend untimed "$name at $corner"
            continue
          }
          set late [expr { $period - [lindex $slacks 0] }]
          set early [lindex $slacks 1]
          if { $kind == "input" } {
            set early [expr { -$early }]
          }
          set worst_max [expr { $worst_max == "" ? $late : max($worst_max, $late) }]
          set worst_min [expr { $worst_min == "" ? $early : ($kind == "input" ? max($worst_min, $early) : min($worst_min, $early)) }]
        }
        if { $worst_max != "" } {
          lappend table [list $corner $clock $kind $worst_max $worst_min]
        }
      }
    }

    # Show the worst paths as the chip level sees them
    puts "views macro: worst paths at $corner"
    report_checks -path_delay min_max -scenes $corner -format end
  }
  if { [llength $untimed] } {
    fail "[llength $untimed] ports without a setup or hold path, first [lrange $untimed 0 5]"
  }

  # Report the requirements at the pins
  # Inputs give the setup and hold times against the block's clock pin, outputs the longest and shortest clock
  # to output delay, all in ps.
  puts [format "views macro: %-6s %-8s %-7s %9s %9s" corner clock ports setup hold]
  foreach row $table {
    lassign $row corner clock kind late early
    if { $kind == "output" } {
      puts [format "views macro: %-6s %-8s %-7s %9s %9s  clock to output %.1f to %.1f" $corner $clock $kind - - \
        $early $late]
    } else {
      puts [format "views macro: %-6s %-8s %-7s %9.1f %9.1f" $corner $clock $kind $late $early]
    }
  }
  puts "PASS views macro: abstract and three models read, pins alike, every port of the three clocks timed"
  exit
}

if { $step == "netlist" } {
  set mode $::env(CHECK_MODE)

  # Read the netlist with the slow corner's cells
  puts "views netlist $mode: reading grackle_dpd.v with the SS libraries"
  foreach flavour {LVT RVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
      SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_verilog $views/grackle_dpd.v
  if { [catch { link_design grackle_dpd } error] } {
    fail "grackle_dpd.v does not link: $error"
  }
  puts "views netlist $mode: [llength [get_cells *]] instances"

  # Read the parasitics and the mode's constraints
  puts "views netlist $mode: reading grackle_dpd.spef"
  if { [catch { read_spef $views/grackle_dpd.spef } error] } {
    fail "grackle_dpd.spef: $error"
  }
  puts "views netlist $mode: reading grackle_dpd_$mode.sdc"
  if { [catch { read_sdc $views/grackle_dpd_$mode.sdc } error] } {
    fail "grackle_dpd_$mode.sdc: $error"
  }

  # Require parasitics on every net that drives a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    fail "no count of unannotated drivers in: [string range $annotation 0 400]"
  }
  puts "views netlist $mode: $unannotated drivers without parasitics"
  if { $unannotated } {
    puts $annotation
    fail "$unannotated drivers without parasitics"
  }

  # Report the worst paths
  report_checks -path_delay min_max -format full_clock_expanded -digits 1
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "PASS views netlist %s: netlist, parasitics and constraints read; worst setup %.1f ps, hold %.1f ps at SS" \
    $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  exit
}

fail "unknown step $step"
