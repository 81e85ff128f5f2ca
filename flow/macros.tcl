# Macro placement

# Every SRAM stands upright, R0 with its pins west or MY with its pins east, and faces the logic it serves.
# South edge, west to east: raw reference (pins west to its capture strip), reference subbands (pins east to the
# bank), feedback subbands (pins west to the bank), raw feedback (pins east to its FIFO). North edge: Gram 0 and
# 1 facing east, Gram 2 and 3 facing west, with a channel for the outer pair's pins, and the vector SRAM under
# Gram 2. The Gram 2 column stands west of the feedback subband SRAM, so a south macro never has more than a
# 42 um macro above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Strip widths and channels in um
set ref_strip 12.0
set fb_strip 14.0
set coef_strip 10.0
set gram_channel 12.0
set column_clearance 4.0
set vec_gap 2.0

# Find one macro by instance name and master
proc find_macro { name master } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $master } {
    utl::error FLW 910 "macro placement: no $master named $name"
  }
  return $inst
}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macro_height { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Round a position to a site column
proc on_site { x } {
  return [expr { round($x / 0.054) * 0.054 }]
}

# Put a macro on the 0.048 um M4 track grid, so that its pins stay on track
proc put_macro { inst x y orient } {
  set x [expr { round($x * 1000.0) / 1000.0 }]
  set y [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set raw_ref [find_macro u_raw_ref.u_macro fakeram_256x128]
set sub_ref [find_macro u_sub_ref.u_macro fakeram_256x128]
set sub_fb [find_macro u_sub_fb.u_macro fakeram_256x128]
set raw_fb [find_macro u_raw_fb.u_macro fakeram_256x128]
set gram0 [find_macro u_gram0.u_macro fakeram_256x64]
set gram1 [find_macro u_gram1.u_macro fakeram_256x64]
set gram2 [find_macro u_gram2.u_macro fakeram_256x64]
set gram3 [find_macro u_gram3.u_macro fakeram_256x64]
set vec [find_macro u_vec.u_macro fakeram7_128x64]

# South pairs, back to back
set wide [macro_width $raw_ref]
set west_pair [on_site [expr { $core_left + $ref_strip }]]
set east_pair [on_site [expr { $core_right - $fb_strip - 2 * $wide }]]
put_macro $raw_ref $west_pair $core_bottom R0
put_macro $sub_ref [expr { $west_pair + $wide }] $core_bottom MY
put_macro $sub_fb $east_pair $core_bottom R0
put_macro $raw_fb [expr { $east_pair + $wide }] $core_bottom MY

# North row
set narrow [macro_width $gram0]
set gram_bottom [expr { $core_top - [macro_height $gram0] }]
set gram0_x [on_site [expr { $core_left + $coef_strip }]]
set gram1_x [on_site [expr { $gram0_x + $narrow + $gram_channel }]]
set gram2_x [on_site [expr { $east_pair - $column_clearance - $narrow }]]
set gram3_x [on_site [expr { $gram2_x + $narrow + $gram_channel }]]
put_macro $gram0 $gram0_x $gram_bottom MY
put_macro $gram1 $gram1_x $gram_bottom MY
put_macro $gram2 $gram2_x $gram_bottom R0
put_macro $gram3 $gram3_x $gram_bottom R0
put_macro $vec $gram2_x [expr { $gram_bottom - $vec_gap - [macro_height $vec] }] R0

# Soft blockages over the two Gram channels and their mouths keep the placer from packing them with logic,
# which would leave no room for the buffers on the outer macros' pins
foreach {left right} [list [expr { $gram0_x + $narrow }] $gram1_x [expr { $gram2_x + $narrow }] $gram3_x] {
  set blockage [odb::dbBlockage_create $block \
    [expr { round($left * $dbu) }] [expr { round(($gram_bottom - 6.0) * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round($core_top * $dbu) }]]
  $blockage setSoft
}

foreach inst [list $raw_ref $sub_ref $sub_fb $raw_fb $gram0 $gram1 $gram2 $gram3 $vec] {
  set box [$inst getBBox]
  puts [format "macro %-20s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
