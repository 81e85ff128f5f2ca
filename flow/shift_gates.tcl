# Clock gates in shift mode

# In shift mode scan_en holds each clock gate's SE pin at 1, and OpenSTA then passes no rising edge through the
# gate, which leaves the registers behind the gates unclocked. Their clocks pass when SE is held at 0 instead,
# with the enable free. Call this before the shift constraints are read, so that the register nearest the mean
# clock arrival is chosen among all registers, as in sign-off.
proc open_clock_gates { block label } {
  set gate_pins {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gate_pins [$inst getName]/SE
    }
  }
  if { [llength $gate_pins] == 0 } {
    utl::error FLW 835 "$label: no clock gate found"
  }
  set_case_analysis 0 [get_pins $gate_pins]
  puts "$label: SE held at 0 on [llength $gate_pins] clock gates"
}
