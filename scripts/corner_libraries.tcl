# Liberty of one corner

# Read the kit's Liberty at CORNER (SS, TT or FF) for every threshold flavour that the database uses, and the
# SRAM views. Call it after read_db. It returns the flavours that it read.
proc read_corner_libraries { corner } {
  set platform [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] \
    platforms asap7]
  set tags {L LVT R RVT SL SLVT SRAM SRAM}

  # Find the flavours whose cells are placed
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [[$inst getMaster] getName] -> tag] } {
      dict set used [dict get $tags $tag] 1
    }
  }
  set flavours [lsort [dict keys $used]]
  if { ![llength $flavours] } {
    error "no kit cells in the database"
  }

  # Read the cell families of each, then the SRAMs
  set files {}
  foreach flavour $flavours {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files [file join $platform lib NLDM asap7sc7p5t_[format $family $flavour $corner]]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    lappend files [file join $platform lib NLDM $sram.lib]
  }
  foreach file $files {
    if { ![file exists $file] } {
      error "missing Liberty $file"
    }
    read_liberty $file
  }
  return $flavours
}
