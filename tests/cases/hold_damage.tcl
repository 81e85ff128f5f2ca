# Damaged clock leaves for the TT hold check

# Swap the buffer that drives each SRAM's clock pin for a delay cell, so that every SRAM and the registers on
# its leaf are clocked late. No wire changes, so the routed database still extracts. The TT hold check must
# report violations in the functional mode.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set leaf [$driver getInst]
  if { [string match BUF* [[$leaf getMaster] getName]] } {
    $leaf swapMaster $delay
    puts "damage: [$leaf getName] before [$inst getName] is now a delay cell"
  }
}

write_db $::env(DAMAGE_OUT)
