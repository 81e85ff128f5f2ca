#!/usr/bin/env python3
"""Picture of a placed Grackle-DPD layout, with the cells coloured by unit."""

import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

DUMP = r"""
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TEXT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  set kind [expr { [[$inst getMaster] isBlock] ? "macro" : "cell" }]
  puts $out "$kind [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } { continue }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "pin [$bterm getName] - [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $out
"""

# Units and their colours
UNITS = [
    ("u_cg_solver", 0xE6194B), ("u_mac_array", 0x3CB44B), ("u_analysis_bank", 0x4363D8),
    ("u_basis_gen", 0xF58231), ("u_fb_capture", 0x911EB4), ("u_ref_capture", 0x46F0F0),
    ("u_ctl_link", 0xF032E6), ("u_adapt_seq", 0xBCF60C), ("u_coef_port", 0x008080),
    ("scan_lockup", 0x000000),
]
OTHER = 0x9A9A9A


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1250)
    arguments = parser.parse_args()

    # Read the placement through OpenROAD
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        text = os.path.join(folder, "placement.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                       env=dict(os.environ, PICTURE_ODB=arguments.odb, PICTURE_TEXT=text),
                       stdout=subprocess.DEVNULL)
        with open(text) as handle:
            rows = [line.split() for line in handle]

    # Draw one layer per unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("grackle_dpd")
    layers = {name: layout.layer(index + 10, 0) for index, (name, _) in enumerate(UNITS)}
    other = layout.layer(9, 0)
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    pin_side = layout.layer(3, 0)
    pins = layout.layer(4, 0)
    for row in rows:
        kind = row[0]
        if kind == "die":
            top.shapes(outline).insert(db.Box(*map(int, row[1:5])))
            continue
        name, orient = row[1], row[2]
        box = db.Box(*map(int, row[3:7]))
        if kind == "macro":
            top.shapes(macros).insert(box)
            # Mark the pin edge
            edge = box.left if orient in ("R0", "MX") else box.right - 600
            top.shapes(pin_side).insert(db.Box(edge, box.bottom, edge + 600, box.top))
        elif kind == "pin":
            top.shapes(pins).insert(box.enlarged(600, 600))
        else:
            layer = next((layers[unit] for unit, _ in UNITS if name.startswith(unit)), other)
            top.shapes(layer).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def add(layer, colour, stipple=0, frame=None):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = stipple
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    add(outline, 0xFFFFFF, stipple=1, frame=0x000000)
    add(other, OTHER)
    for unit, colour in UNITS:
        add(layers[unit], colour)
    add(macros, 0x505050, stipple=5, frame=0x000000)
    add(pin_side, 0xFFD700)
    add(pins, 0x000000)
    view.max_hier()
    view.zoom_fit()
    die = top.bbox()
    height = int(arguments.width * die.height() / die.width())
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout picture: {arguments.png}")


if __name__ == "__main__":
    main()
