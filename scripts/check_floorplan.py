#!/usr/bin/env python3
"""Floorplan and scan check of a Grackle-DPD layout against the plan."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

# Expected place of every SRAM: edge, orientation (R0 pins west, MY pins east)
MACROS = {
    "u_raw_ref.u_macro": ("fakeram_256x128", "south", "R0"),
    "u_sub_ref.u_macro": ("fakeram_256x128", "south", "MY"),
    "u_sub_fb.u_macro": ("fakeram_256x128", "south", "R0"),
    "u_raw_fb.u_macro": ("fakeram_256x128", "south", "MY"),
    "u_gram0.u_macro": ("fakeram_256x64", "north", "MY"),
    "u_gram1.u_macro": ("fakeram_256x64", "north", "MY"),
    "u_gram2.u_macro": ("fakeram_256x64", "north", "R0"),
    "u_gram3.u_macro": ("fakeram_256x64", "north", "R0"),
    "u_vec.u_macro": ("fakeram7_128x64", "inner", "R0"),
}

# Die edge of every port, by name
PIN_SIDES = [
    (r"^(ref_|coef_|clk_tx$|rst_tx_n$)", "west"),
    (r"^(fb_|clk_orx$|rst_orx_n$)", "east"),
    (r"^(pkt_|clk_ctl$|rst_ctl_n$)", "north"),
    (r"^(scan_|test_mode$)", "south"),
]

CHAINS = 16
BAND_UM = 83.0
CHANNEL_UM = (10.0, 14.0)
HALO_UM = 1.0
UTILIZATION = (52.0, 54.0)
OUTLINE_ASPECT = (1.245, 1.255)
M7_OFFSET = 16
M7_PITCH = 64
M7_WIDTH = 32

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }
proc box { rect } { return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]" }
proc quote { text } { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set out [open $::env(CHECK_JSON) w]
puts $out "\{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

# Macros and cells
set macros {}
set halos {}
set cell_area 0.0
set cells 0
set unplaced 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"orient\": [quote [$inst getOrient]], \"box\": [box [$inst getBBox]], \"status\": [quote [$inst getPlacementStatus]]\}"
    lappend halos [$inst getBBox]
  } else {
    incr cells
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    if { ![$inst isPlaced] } { incr unplaced }
    if { [regexp {^DFF[HL]QN} [$master getName]] } { incr plain_flops }
  }
}
puts $out "\"macros\": \[[join $macros ,]\],"
puts $out "\"cell_area\": $cell_area, \"cells\": $cells, \"unplaced\": $unplaced, \"plain_flops\": $plain_flops,"

# Cells inside a macro keep-out
set halo [expr { round($::env(CHECK_HALO) * $dbu) }]
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } { continue }
  set cell [$inst getBBox]
  foreach macro $halos {
    if { [$cell xMax] > [$macro xMin] - $halo && [$cell xMin] < [$macro xMax] + $halo \
      && [$cell yMax] > [$macro yMin] - $halo && [$cell yMin] < [$macro yMax] + $halo } {
      lappend intruders [quote [$inst getName]]
      break
    }
  }
}
puts $out "\"intruders\": \[[join [lrange $intruders 0 19] ,]\], \"intruder_count\": [llength $intruders],"

# Rows within a macro keep-out
set near_rows 0
foreach row [$block getRows] {
  set strip [$row getBBox]
  foreach macro $halos {
    if { [$strip xMax] > [$macro xMin] - $halo && [$strip xMin] < [$macro xMax] + $halo \
      && [$strip yMax] > [$macro yMin] - $halo && [$strip yMin] < [$macro yMax] + $halo } {
      incr near_rows
      break
    }
  }
}
puts $out "\"rows\": [llength [$block getRows]], \"near_rows\": $near_rows,"

# Supply pins off their supply net
# Cells that placement adds get their supply nets from the grid's connection rules only at the final stage, so
# apply the rules here, in this session alone, and count what they leave open.
if { [llength [$block getGlobalConnects]] } {
  global_connect
}
set supply_pins 0
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } { continue }
    incr supply_pins
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend open_supply [quote "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
puts $out "\"supply_pins\": $supply_pins, \"open_supply\": \[[join [lrange $open_supply 0 19] ,]\],"
puts $out "\"open_supply_count\": [llength $open_supply],"

# Ports
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } { continue }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pins "\{\"name\": [quote [$bterm getName]], \"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [box $shape]\}"
    }
  }
}
puts $out "\"pins\": \[[join $pins ,]\],"

# Supply pins and M7 power shapes
set supply_layers {}
set m7_centres {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } { continue }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { lappend supply_layers [[$shape getTechLayer] getName] }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [[$shape getTechLayer] getName] != "M7" } { continue }
      lappend m7_centres [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    }
  }
}
puts $out "\"supply_pin_layers\": \[[join [lmap l [lsort -unique $supply_layers] { quote $l }] ,]\],"
puts $out "\"m7_power_centres\": \[[join [lsort -unique -integer $m7_centres] ,]\],"

# Clock domain of a clock pin, back through clock gates, buffers and inverters
proc domain { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } { return none }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [lindex [split [$inst getName] .] 0]
    }
  }
  return none
}

# Source of a data pin, back through buffers and inverters
proc source_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net == "NULL" } { return "" }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# Next element of a chain: the scan flop whose SI or the latch whose D the net reaches, searching through the
# buffer and inverter trees that repair put on the net
proc next_element { net } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 16 && [llength $frontier] } { incr depth } {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDF* $master] && $pin == "SI" } { return $iterm }
        if { [string match DLL* $master] && $pin == "D" } { return $iterm }
        if { [regexp {^(BUF|HB|INV)} $master] } { lappend next_frontier [[$inst findITerm Y] getNet] }
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } { return "port:[$bterm getName]" }
      }
    }
    set frontier $next_frontier
  }
  return ""
}

set chains {}
set chained 0
for { set chain 0 } { $chain < $::env(CHECK_CHAINS) } { incr chain } {
  set elements {}
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
  set end ""
  for { set step 0 } { $net != "NULL" && $step < 100000 } { incr step } {
    set next [next_element $net]
    if { $next == "" } { break }
    if { [string match port:* $next] } { set end [string range $next 5 end]; break }
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if { [string match DLL* $master] } {
      lappend elements "\{\"name\": [quote [$inst getName]], \"kind\": \"latch\", \"domain\": [quote [domain [$inst findITerm CLK]]]\}"
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set source [source_of [$inst findITerm D]]
    set own [domain [$inst findITerm CLK]]
    set foreign 0
    if { [string match port:rst_* $source] } {
      set foreign 1
    } elseif { $source != "" && ![string match port:* $source] && [[$source getMaster] isSequential] } {
      set clock_pin [$source findITerm CLK]
      if { $clock_pin == "NULL" } { set clock_pin [$source findITerm clk] }
      set foreign [expr { $clock_pin != "NULL" && [domain $clock_pin] != $own }]
    }
    lappend elements "\{\"name\": [quote [$inst getName]], \"kind\": \"flop\", \"domain\": [quote $own], \"first_stage\": $foreign\}"
    incr chained
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains "\{\"scan_out\": [quote $end], \"elements\": \[[join $elements ,]\]\}"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } { incr scan_flops }
}
puts $out "\"chains\": \[[join $chains ,]\], \"scan_flops\": $scan_flops"
puts $out "\}"
close $out
"""


FINAL_DUMP = r"""
import json
import sys

import odb

PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
            "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
UPPER = {"M7", "M8", "M9"}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box(rect):
    return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]


layout = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

# Cells and macros
cell_area = macro_area = 0.0
cells = physical = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif master.getType() in PHYSICAL:
        physical += 1
    else:
        cells += 1
        cell_area += area
layout.update(cell_area=cell_area, macro_area=macro_area, cells=cells, physical_cells=physical)

if sys.argv[3] == "routing":
    # M7 track grid
    m7 = database.getTech().findLayer("M7")
    grid = block.findTrackGrid(m7)
    layout["m7_grid"] = [list(grid.getGridPatternX(i)) for i in range(grid.getNumGridPatternsX())] if grid else []

    # Routing obstructions on M7
    layout["m7_obstructions"] = [box(o.getBBox()) for o in block.getObstructions()
                                 if o.getBBox().getTechLayer() and o.getBBox().getTechLayer().getName() == "M7"]

    # Signal wiring on M7 and above, and nets left without wires
    upper = []
    routed = unrouted = 0
    first_unrouted = []
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted += 1
                if len(first_unrouted) < 5:
                    first_unrouted.append(net.getName())
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                piece = shape.shape
                if piece.isVia():
                    via = piece.getTechVia() or piece.getVia()
                    x, y = piece.getViaXY()
                    for part in via.getBoxes():
                        layer = part.getTechLayer()
                        if layer is not None and layer.getName() in UPPER:
                            upper.append([net.getName(), layer.getName(), um(x + part.xMin()), um(y + part.yMin()),
                                          um(x + part.xMax()), um(y + part.yMax())])
                elif shape.layer.getName() in UPPER:
                    upper.append([net.getName(), shape.layer.getName()] + box(piece))
    layout.update(signal_upper=upper, routed_nets=routed, unrouted_nets=unrouted, first_unrouted=first_unrouted)

    # Supply pins and special wiring by net and layer
    supply = {}
    m7_power = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        record = supply.setdefault(net.getName(), {"pins": {}, "followpins": {}, "straps": {}})
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for pin_box in bpin.getBoxes():
                    name = pin_box.getTechLayer().getName()
                    record["pins"][name] = record["pins"].get(name, 0) + 1
        for swire in net.getSWires():
            for special in swire.getWires():
                if special.isVia():
                    continue
                name = special.getTechLayer().getName()
                kind = "followpins" if special.getWireShapeType() == "FOLLOWPIN" else "straps"
                record[kind][name] = record[kind].get(name, 0) + 1
                if name == "M7":
                    m7_power.append(box(special))
    layout.update(supply=supply, m7_power=m7_power)

with open(sys.argv[2], "w") as handle:
    json.dump(layout, handle)
"""

def load_layout(odb, halo):
    """Read the facts that the checks need from a database through OpenROAD."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        result = os.path.join(folder, "layout.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, CHECK_ODB=odb, CHECK_JSON=result, CHECK_HALO=str(halo),
                           CHECK_CHAINS=str(CHAINS))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                             capture_output=True, text=True, timeout=1800)
        if run.returncode != 0 or not os.path.exists(result):
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            raise RuntimeError(f"could not read {odb}")
        with open(result) as handle:
            return json.load(handle)


def load_final(odb, part):
    """Read the facts of a final database through OpenROAD's Python."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "final_dump.py")
        result = os.path.join(folder, "final.json")
        with open(script, "w") as handle:
            handle.write(FINAL_DUMP)
        run = subprocess.run(["openroad", "-python", script, odb, result, part], capture_output=True, text=True,
                             timeout=3600)
        if run.returncode != 0 or not os.path.exists(result):
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            raise RuntimeError(f"could not read {odb}")
        with open(result) as handle:
            return json.load(handle)

def read_settings(path):
    """Read the plain assignments of a make file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0
        self.missed = []

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
            self.missed.append(text)


def check_settings(checker, settings):
    checker.check(settings.get("MIN_ROUTING_LAYER") == "M2", "signal routing starts on M2")
    checker.check(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing ends on M7")
    checker.check(settings.get("CORE_UTILIZATION_TARGET") == "53", "starting utilization target is 53%")
    checker.check(settings.get("OUTLINE_ASPECT") == "1.25", "outline aspect is 1.25:1")
    checker.check("DFFHQx4_*" in settings.get("DONT_USE", "").split(), "DFFHQx4, which has no scan twin, is kept out")
    checker.check("*_ASAP7_75t_SL" in settings.get("SYNTH_DONT_USE", "").split(), "SLVT is kept out of synthesis")


def check_utilization(checker, layout):
    core = layout["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in layout["macros"])
    utilization = 100.0 * (layout["cell_area"] + macro_area) / core_area
    checker.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                  f"starting utilization {utilization:.1f}% (cells and macros over the core)")
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    checker.check(OUTLINE_ASPECT[0] <= aspect <= OUTLINE_ASPECT[1],
                  f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.4f}:1")


def check_macros(checker, layout):
    core = layout["core"]
    found = {m["name"]: m for m in layout["macros"]}
    checker.check(sorted(found) == sorted(MACROS), f"the nine SRAMs and no other macro ({len(found)} found)")
    for name, (master, edge, orient) in MACROS.items():
        macro = found.get(name)
        if macro is None:
            checker.check(False, f"{name} present")
            continue
        box = macro["box"]
        checker.check(macro["master"] == master, f"{name} is a {master}")
        checker.check(macro["orient"] == orient, f"{name} stands in {orient} ({macro['orient']})")
        checker.check(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({macro['status']})")
        if edge == "south":
            checker.check(abs(box[1] - core[1]) < 0.05, f"{name} stands on the south edge")
        elif edge == "north":
            checker.check(abs(box[3] - core[3]) < 0.05, f"{name} stands on the north edge")
    if len(found) != len(MACROS):
        return

    def box(name):
        return found[name]["box"]

    # Back-to-back pairs
    for west, east in (("u_raw_ref.u_macro", "u_sub_ref.u_macro"), ("u_sub_fb.u_macro", "u_raw_fb.u_macro")):
        checker.check(abs(box(west)[2] - box(east)[0]) < 0.01, f"{west} and {east} stand back to back")

    # Gram channels
    for west, east in (("u_gram0.u_macro", "u_gram1.u_macro"), ("u_gram2.u_macro", "u_gram3.u_macro")):
        gap = box(east)[0] - box(west)[2]
        checker.check(CHANNEL_UM[0] <= gap <= CHANNEL_UM[1], f"channel between {west} and {east} is {gap:.1f} um")

    # Vector SRAM under Gram 2, the column clear of the feedback subband SRAM
    checker.check(abs(box("u_vec.u_macro")[0] - box("u_gram2.u_macro")[0]) < 0.01
                  and box("u_vec.u_macro")[3] <= box("u_gram2.u_macro")[1], "u_vec stands under u_gram2")
    checker.check(box("u_gram2.u_macro")[2] <= box("u_sub_fb.u_macro")[0],
                  "the u_gram2 column stands clear of u_sub_fb")

    # Band between the rows wherever a south macro lies below
    narrowest = None
    for upper in found.values():
        for lower in found.values():
            if upper is lower or MACROS[upper["name"]][1] == "south" or MACROS[lower["name"]][1] != "south":
                continue
            u, l = upper["box"], lower["box"]
            if u[0] < l[2] and l[0] < u[2] and u[1] >= l[3]:
                gap = u[1] - l[3]
                narrowest = gap if narrowest is None else min(narrowest, gap)
    # The north macros stand on the row grid, 0.036 um below the core edge
    checker.check(narrowest is not None and narrowest >= BAND_UM - 0.06,
                  f"band over the south macros at least {BAND_UM:.0f} um on the row grid ({narrowest:.2f} um)")


def check_keepouts(checker, layout, legalized):
    checker.check(layout["rows"] > 0 and layout["near_rows"] == 0,
                  f"no row within {HALO_UM} um of a macro ({layout['near_rows']} of {layout['rows']} rows)")
    if not legalized:
        print(f"not judged  cells within {HALO_UM} um of a macro: global placement has not put the cells on rows yet")
        return
    checker.check(layout["intruder_count"] == 0,
                  f"no cell within {HALO_UM} um of a macro ({layout['intruder_count']} found"
                  + (f", first {layout['intruders'][0]})" if layout["intruders"] else ")"))


def check_supply(checker, layout):
    count = layout["open_supply_count"]
    checker.check(layout["supply_pins"] > 0 and count == 0,
                  f"{layout['supply_pins']} supply pins on VDD or VSS after the grid's connection rules"
                  + (f", {count} not, first {layout['open_supply'][:3]}" if count else ""))


def check_pins(checker, layout):
    die = layout["die"]
    wrong = []
    layers = set()
    for pin in layout["pins"]:
        layers.add(pin["layer"])
        box = pin["box"]
        sides = {"west": box[0] <= die[0] + 0.001, "east": box[2] >= die[2] - 0.001,
                 "south": box[1] <= die[1] + 0.001, "north": box[3] >= die[3] - 0.001}
        expected = next((side for pattern, side in PIN_SIDES if re.search(pattern, pin["name"])), None)
        if expected is None or not sides[expected]:
            wrong.append(pin["name"])
    checker.check(len(layout["pins"]) > 0 and not wrong,
                  f"{len(layout['pins'])} pins on their edges" + (f", {len(wrong)} not: {wrong[:5]}" if wrong else ""))
    checker.check(layers <= {"M2", "M3", "M4", "M5", "M6", "M7"}, f"signal pins on {sorted(layers)}")
    checker.check(set(layout["supply_pin_layers"]) == {"M8", "M9"},
                  f"supply pins on {layout['supply_pin_layers']}")


def check_power(checker, layout):
    reserved = [x for x in layout["m7_power_centres"] if (x - M7_OFFSET) % M7_PITCH != 0
                or ((x - M7_OFFSET) // M7_PITCH) % 3 == 0]
    checker.check(len(layout["m7_power_centres"]) > 0 and not reserved,
                  f"M7 power shapes on {len(layout['m7_power_centres'])} free tracks"
                  + (f", {len(reserved)} on reserved tracks or off track" if reserved else ""))


def check_chains(checker, layout):
    chains = layout["chains"]
    lengths = [sum(1 for e in c["elements"] if e["kind"] == "flop") for c in chains]
    checker.check(layout["plain_flops"] == 0, f"every DFFHQN swapped for a scan flop ({layout['plain_flops']} left)")
    checker.check(sum(lengths) == layout["scan_flops"] and layout["scan_flops"] > 0,
                  f"{sum(lengths)} of {layout['scan_flops']} scan flops on chains")
    checker.check(len(lengths) == CHAINS and min(lengths) > 0 and max(lengths) - min(lengths) <= 2,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    for index, chain in enumerate(chains):
        elements = chain["elements"]
        checker.check(chain["scan_out"] == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] to "
                      f"{chain['scan_out'] or 'nowhere'}")
        missing = 0
        previous = None
        latched = False
        for element in elements:
            if element["kind"] == "latch":
                latched = previous is not None and element["domain"] == previous["domain"]
                continue
            if previous is not None and element["domain"] != previous["domain"] and not latched:
                missing += 1
            previous = element
            latched = False
        checker.check(missing == 0, f"chain {index} has a lockup latch at every change of clock domain"
                      + (f" ({missing} missing)" if missing else ""))
        flops = [e for e in elements if e["kind"] == "flop"]
        checker.check(bool(flops) and not flops[-1]["first_stage"],
                      f"chain {index} does not end on a synchronizer's first stage")


def check_final_outline(checker, layout, freeze_path):
    """Judge the final outline and utilization. Returns False when the outline has no frozen value to meet."""
    die, core = layout["die"], layout["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (layout["cell_area"] + layout["macro_area"]) / core_area
    print(f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2; core {core[2] - core[0]:.3f} x "
          f"{core[3] - core[1]:.3f} um")
    print(f"core utilization {utilization:.1f}% ({layout['cells']} cells of {layout['cell_area']:.1f} um2 and "
          f"macros of {layout['macro_area']:.1f} um2; {layout['physical_cells']} taps, fill and decaps left out)")
    checker.check(layout["cells"] > 0 and utilization <= 100.0, f"core utilization {utilization:.1f}% is possible")
    aspect = width / height
    checker.check(OUTLINE_ASPECT[0] <= aspect <= OUTLINE_ASPECT[1], f"outline aspect {aspect:.4f}:1")
    if not os.path.exists(freeze_path):
        print(f"NOT CHECKED  outline against the RTL freeze: {freeze_path} does not exist")
        return False
    frozen = read_settings(freeze_path)
    try:
        frozen_width, frozen_height = float(frozen["DIE_WIDTH_UM"]), float(frozen["DIE_HEIGHT_UM"])
    except (KeyError, ValueError):
        checker.check(False, f"{freeze_path} gives DIE_WIDTH_UM and DIE_HEIGHT_UM")
        return True
    checker.check(abs(width - frozen_width) < 0.0005 and abs(height - frozen_height) < 0.0005,
                  f"outline {width:.3f} x {height:.3f} um equals the RTL freeze's {frozen_width:.3f} x "
                  f"{frozen_height:.3f} um")
    return True


def kept_tracks(die):
    """Centres of the M7 tracks kept free, in um."""
    first = math.ceil((die[0] * 1000 - M7_OFFSET) / (3 * M7_PITCH))
    last = math.floor((die[2] * 1000 - M7_OFFSET) / (3 * M7_PITCH))
    return [(M7_OFFSET + 3 * M7_PITCH * k) / 1000.0 for k in range(first, last + 1)]


def check_final_routing(checker, layout):
    die = layout["die"]
    half = M7_WIDTH / 2000.0
    tracks = kept_tracks(die)
    grid = layout["m7_grid"]
    checker.check(len(grid) == 1 and grid[0][0] % (3 * M7_PITCH) == M7_OFFSET and grid[0][2] == M7_PITCH,
                  f"M7 tracks at {M7_OFFSET / 1000} + {M7_PITCH / 1000} k um (grid {grid})")
    checker.check(layout["routed_nets"] > 0 and layout["unrouted_nets"] == 0,
                  f"{layout['routed_nets']} signal nets routed, {layout['unrouted_nets']} not"
                  + (f" (first {layout['first_unrouted']})" if layout["unrouted_nets"] else ""))

    # Signal wires on kept tracks and above M7
    on_kept = []
    for net, layer, x0, y0, x1, y1 in layout["signal_upper"]:
        if layer != "M7":
            continue
        first = math.ceil(((x0 - half) * 1000 - M7_OFFSET) / (3 * M7_PITCH))
        if (M7_OFFSET + 3 * M7_PITCH * first) / 1000.0 - half < x1:
            on_kept.append(f"{net} at x {x0:.3f}")
    m7_shapes = sum(1 for shape in layout["signal_upper"] if shape[1] == "M7")
    checker.check(not on_kept, f"no signal wire on the {len(tracks)} kept M7 tracks ({m7_shapes} signal shapes on M7"
                  + (f", {len(on_kept)} on kept tracks, first {on_kept[:3]})" if on_kept else ")"))
    above = [shape for shape in layout["signal_upper"] if shape[1] != "M7"]
    checker.check(not above, "no signal routing above M7"
                  + (f" ({len(above)} shapes, first on {above[0][0]} on {above[0][1]})" if above else ""))

    # Obstructions over the whole height of every kept track
    uncovered = []
    for x in tracks:
        spans = sorted((b[1], b[3]) for b in layout["m7_obstructions"] if b[0] <= x - half + 0.0005
                       and b[2] >= x + half - 0.0005)
        reach = die[1]
        for low, high in spans:
            if low > reach + 0.0005:
                break
            reach = max(reach, high)
        if reach < die[3] - 0.0005:
            uncovered.append(x)
    checker.check(tracks and not uncovered, f"routing obstructions over {len(tracks) - len(uncovered)} of "
                  f"{len(tracks)} kept M7 tracks, full die height"
                  + (f", first open track at x {uncovered[0]:.3f}" if uncovered else ""))

    # Power grid
    supply = layout["supply"]
    for net in ("VDD", "VSS"):
        record = supply.get(net, {"pins": {}, "followpins": {}, "straps": {}})
        pins = record["pins"]
        checker.check(set(pins) == {"M8", "M9"}, f"{net} pins on M8 and M9 ({pins})")
        straps = record["straps"]
        checker.check(all(straps.get(layer, 0) > 0 for layer in ("M5", "M6", "M8", "M9")),
                      f"{net} straps on M5, M6, M8 and M9 ({straps})")
        followpins = record["followpins"]
        checker.check(all(followpins.get(layer, 0) > 0 for layer in ("M1", "M2")),
                      f"{net} follow-pins on M1 and M2 ({followpins})")
    crossing = [b for b in layout["m7_power"] if any(x - half < b[2] and b[0] < x + half for x in tracks)]
    checker.check(layout["m7_power"] and not crossing, f"{len(layout['m7_power'])} M7 power shapes, none on a kept "
                  f"track" + (f" ({len(crossing)} on, first at x {crossing[0][0]:.3f})" if crossing else ""))

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="database after the floorplan's first step")
    parser.add_argument("--placed", help="placed database")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is a global placement, whose cells are not on rows yet")
    parser.add_argument("--settings", nargs="+", default=["Makefile", "flow/config.mk", "flow/synth.mk",
                        "flow/floorplan.mk", "flow/place.mk"], help="flow settings")
    parser.add_argument("--final-outline", metavar="ODB", help="final database: outline and utilization only")
    parser.add_argument("--freeze", default="flow/freeze_outline.txt", help="outline fixed at RTL freeze")
    parser.add_argument("--final-routing", metavar="ODB", help="final database: M7 reservation and power grid only")
    arguments = parser.parse_args()

    checker = Checker()
    if arguments.final_outline:
        print(f"checking the outline of {arguments.final_outline}")
        layout = load_final(arguments.final_outline, "outline")
        frozen = check_final_outline(checker, layout, arguments.freeze)
        die = layout["die"]
        figures = f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
        if checker.failures:
            print(f"FAIL outline: {'; '.join(checker.missed)}")
            return 1
        if not frozen:
            print(f"NOT CHECKED outline: {figures}, no outline frozen at RTL freeze in {arguments.freeze}")
            return 1
        print(f"PASS outline: {figures}, aspect and RTL freeze outline met")
        return 0
    if arguments.final_routing:
        print(f"checking the routing layers of {arguments.final_routing}")
        check_final_routing(checker, load_final(arguments.final_routing, "routing"))
        if checker.failures:
            print(f"FAIL routing_layers: {'; '.join(checker.missed)}")
            return 1
        print("PASS routing_layers: kept M7 tracks free and obstructed, nothing above M7 but supply, grid complete")
        return 0
    if not arguments.floorplan or not arguments.placed:
        parser.error("--floorplan and --placed are required")

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    print(f"checking flow settings in {' '.join(arguments.settings)}")
    check_settings(checker, settings)
    print(f"checking utilization in {arguments.floorplan}")
    check_utilization(checker, load_layout(arguments.floorplan, HALO_UM))
    print(f"checking the placed design in {arguments.placed}")
    placed = load_layout(arguments.placed, HALO_UM)
    checker.check(placed["unplaced"] == 0, f"every cell placed ({placed['unplaced']} not)")
    check_macros(checker, placed)
    check_keepouts(checker, placed, not arguments.global_placement)
    check_pins(checker, placed)
    check_supply(checker, placed)
    check_power(checker, placed)
    check_chains(checker, placed)
    print(f"floorplan check: {checker.failures} failed")
    return 1 if checker.failures else 0

if __name__ == "__main__":
    sys.exit(main())
