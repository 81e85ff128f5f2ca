# Damaged final layout for the SLVT, hold-fix area, outline and routing layer checks

# Swap every cell that has an SLVT twin, add 6,000 BUFx24 named as hold repair names its buffers, each in front
# of a flop's D pin, widen the die by one M7 track pitch, route a signal net on a kept M7 track and on M8, and
# remove the routing obstruction of one kept track. Each of the four checks must fail.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

# Swap to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL]]
  if { $twin != "NULL" && $twin != $master } {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "damage: $swapped cells swapped to SLVT"

# Add hold buffers
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
  if { $added == 6000 } {
    break
  }
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set data [$inst findITerm D]
  set net [$data getNet]
  if { $net == "NULL" } {
    continue
  }
  set cell [odb::dbInst_create $block $buffer hold[expr { 900000 + $added }]]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $data disconnect
  [$cell findITerm A] connect $net
  set delayed [odb::dbNet_create $block damage_hold_$added]
  [$cell findITerm Y] connect $delayed
  $data connect $delayed
  incr added
}
puts "damage: $added hold buffers added"

# Widen the die
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + 64 }] [$die yMax]]

# Route a signal net on the first kept M7 track inside the core, and on M8
set core [$block getCoreArea]
set x [expr { 16 + 192 * (([$core xMin] - 16) / 192 + 1) }]
set net [[[$block findInst u_gram0.u_macro] findITerm ce_in] getNet]
set wire [$net getWire]
if { $wire == "NULL" } {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x [expr { [$core yMin] + 1000 }]
$encoder addPoint $x [expr { [$core yMin] + 9000 }]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr { [$core xMin] + 1000 }] [expr { [$core yMin] + 5040 }]
$encoder addPoint [expr { [$core xMin] + 9000 }] [expr { [$core yMin] + 5040 }]
$encoder end
puts "damage: [$net getName] routed on M7 at x [expr { $x / 1000.0 }] um and on M8"

# Open one kept track
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" && [$box xMin] < $x && $x < [$box xMax] } {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
puts "damage: $opened M7 obstructions removed at x [expr { $x / 1000.0 }] um"

write_db $::env(DAMAGE_OUT)
