# SLVT share of cells

set limit_percent 25.0
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
  "build/flow/results/asap7/grackle_dpd/base/6_final.odb" }]

if { ![file exists $database] } {
  puts "FAIL slvt_share: $database not found"
  exit 1
}
puts "slvt_share: reading $database"
read_db $database

# Count the cells by flavour
# Taps, fill and decaps are physical only and are left out, as are the SRAM macros.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set left_out 0
set flavours {}
set slvt_roles {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] in $physical } {
    incr left_out
    continue
  }
  incr cells
  set flavour other
  regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour
  dict incr flavours $flavour
  if { $flavour == "SL" } {
    set role logic
    if { [regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]] || [string match ICG* [$master getName]] } {
      set role "clock tree"
    } elseif { [regexp {^hold[0-9]+$} [$inst getName]] } {
      set role "hold fix"
    }
    dict incr slvt_roles $role
  }
}
if { $cells == 0 } {
  puts "FAIL slvt_share: no standard cells in $database"
  exit 1
}

# Report the share
puts "slvt_share: $cells cells, $left_out taps, fill and decaps left out"
foreach {flavour name} {L LVT R RVT SL SLVT SRAM SRAM other "no kit flavour"} {
  if { [dict exists $flavours $flavour] } {
    set count [dict get $flavours $flavour]
    puts [format "slvt_share: %-14s %7d cells %5.1f%%" $name $count [expr { 100.0 * $count / $cells }]]
  }
}
set slvt [expr { [dict exists $flavours SL] ? [dict get $flavours SL] : 0 }]
dict for {role count} $slvt_roles {
  puts [format "slvt_share:   SLVT %-10s %7d cells" $role $count]
}
set share [expr { 100.0 * $slvt / $cells }]
set figures [format "SLVT %.1f%% of cells (%d of %d), limit %.0f%%" $share $slvt $cells $limit_percent]
if { $share > $limit_percent } {
  puts "FAIL slvt_share: $figures"
  exit 1
}
puts "PASS slvt_share: $figures"
