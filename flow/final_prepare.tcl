# Final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, and the power grid analysis stops on the block's top straps (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename nets that carry a port's name without reaching the port
# The clock tree step moves each scan output behind a repeater chain, and the net left behind the chain keeps
# the port's name. In Verilog that name is the port, so the netlist would join both nets.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if { $net != "NULL" && [$port getNet] != $net } {
    set name [$port getName]
    $net rename "[string map {[ _ ] {}} $name]_internal"
    puts "final: net $name renamed [$net getName], since the port hangs on [[$port getNet] getName]"
  }
}
