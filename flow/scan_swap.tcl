# Scan flop swap

# Replace every DFFHQN/DFFLQN with the SDFH/SDFL of the same drive and Vt. The new flop keeps the old name and
# its D, CLK and QN nets, SE goes to scan_en, and SI stays open until the chains are stitched after placement.
# The asynchronous reset flops of the reset synchronizers have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix] } {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_${suffix}]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
