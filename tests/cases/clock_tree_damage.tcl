# Damaged clock tree for the clock tree check

# Put eight delay cells between the clk_orx mux and its tree, and hang u_gram0's clock pin on the clk_tx mux
# output ahead of the whole tree. The clock tree check must report clk_orx insertion delay and the u_gram0 lead.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Delay the clk_orx tree
set mux [$block findInst u_clk_orx_mux.u_mux]
set output [$mux findITerm Y]
set root [$output getNet]
lassign [$mux getLocation] x y
$output disconnect
set net [odb::dbNet_create $block damage_orx_0]
$output connect $net
for { set stage 1 } { $stage <= 8 } { incr stage } {
  set cell [odb::dbInst_create $block $delay damage_orx_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  if { $stage < 8 } {
    set net [odb::dbNet_create $block damage_orx_$stage]
  } else {
    set net $root
  }
  [$cell findITerm Y] connect $net
}

# Clock u_gram0 from the clk_tx mux output
set sram_clock [[$block findInst u_gram0.u_macro] findITerm clk]
$sram_clock disconnect
$sram_clock connect [[[$block findInst u_clk_tx_mux.u_mux] findITerm Y] getNet]

write_db $::env(DAMAGE_OUT)
