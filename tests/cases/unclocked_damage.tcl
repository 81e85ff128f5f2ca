# Unclocked register for the TT hold check

# Take one register behind the lanes' clock gate off its clock net. The TT hold check must report a register
# clock pin without a clock in both modes.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { ![string match {u_mac_array.*} [$inst getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  $clock disconnect
  puts "damage: [$inst getName] taken off its clock net"
  break
}

write_db $::env(DAMAGE_OUT)
