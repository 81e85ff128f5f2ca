#!/usr/bin/env python3
"""Abstract and layout views of Grackle-DPD read back against the plan."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import M7_WIDTH, PIN_SIDES, kept_tracks, read_settings  # noqa: E402

GDS_METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
SIGNAL_PIN_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE_UM = 0.0005


class Checker:
    def __init__(self):
        self.missed = []

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}", flush=True)
        if not passed:
            self.missed.append(text)


def read_lef(path):
    """Read the macros of a LEF file: class, size, origin, pins with their shapes, and obstructions."""
    macros = {}
    macro = pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "pins": {}, "obstructions": [], "class": None, "size": None,
                             "origin": (0.0, 0.0)}
                elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    raise ValueError(f"{path}:{number}: unexpected '{line.strip()}'")
                continue
            if section is None:
                if keyword == "CLASS":
                    macro["class"] = words[1]
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif keyword in ("FOREIGN", "SYMMETRY", "SITE"):
                    pass
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macros[macro["name"]] = macro
                    macro = None
                else:
                    raise ValueError(f"{path}:{number}: unexpected '{line.strip()}' in macro {macro['name']}")
                continue
            if section == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword in ("PORT", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                    pass
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                elif keyword == "END" and len(words) == 1:
                    layer = None
                elif keyword == "END" and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    section = None
                else:
                    raise ValueError(f"{path}:{number}: unexpected '{line.strip()}' in pin {pin['name']}")
                continue
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro["obstructions"].append((layer, *map(float, words[1:5])))
            elif keyword == "END" and len(words) == 1:
                section = None
            else:
                raise ValueError(f"{path}:{number}: unexpected '{line.strip()}' in the obstructions")
    if macro is not None or section is not None:
        raise ValueError(f"{path}: ends inside macro {macro['name'] if macro else ''}")
    return macros


def expected_side(name):
    return next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)


def check_outline(checker, macro, freeze_path):
    width, height = macro["size"]
    frozen = read_settings(freeze_path)
    frozen_width, frozen_height = float(frozen["DIE_WIDTH_UM"]), float(frozen["DIE_HEIGHT_UM"])
    checker.check(macro["class"] == "BLOCK", f"macro {macro['name']} of class {macro['class']}")
    checker.check(abs(width - frozen_width) < TOLERANCE_UM and abs(height - frozen_height) < TOLERANCE_UM,
                  f"outline {width:.3f} x {height:.3f} um equals the frozen {frozen_width:.3f} x {frozen_height:.3f} um")
    checker.check(macro["origin"] == (0.0, 0.0), f"origin at {macro['origin']}")


def check_pins(checker, macro):
    width, height = macro["size"]
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    misplaced = []
    layers = set()
    spans = {}
    for name, pin in sorted(signals.items()):
        side = expected_side(name)
        touching = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            layers.add(layer)
            if x0 < -TOLERANCE_UM or y0 < -TOLERANCE_UM or x1 > width + TOLERANCE_UM or y1 > height + TOLERANCE_UM:
                continue
            if x0 <= TOLERANCE_UM:
                touching.add("west")
            if x1 >= width - TOLERANCE_UM:
                touching.add("east")
            if y0 <= TOLERANCE_UM:
                touching.add("south")
            if y1 >= height - TOLERANCE_UM:
                touching.add("north")
        if side is None or touching != {side}:
            misplaced.append(f"{name} on {sorted(touching) or 'no edge'}, planned {side}")
            continue
        along = [(y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
                 for _, x0, y0, x1, y1 in pin["shapes"]]
        group = spans.setdefault((side, re.sub(r"\[\d+\]$", "", name)), [])
        group.extend(along)
    checker.check(signals and not misplaced, f"{len(signals)} signal pins, each on its planned edge"
                  + (f"; {len(misplaced)} not, first {misplaced[:3]}" if misplaced else ""))
    checker.check(layers <= SIGNAL_PIN_LAYERS, f"signal pins on {sorted(layers)}")
    print("pin positions along their edges (um, from the south-west corner):")
    for (side, group), along in sorted(spans.items()):
        print(f"  {side:5s}  {group:14s} {len(along):3d} shapes  {min(along):8.3f} to {max(along):8.3f}")
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            checker.check(False, f"supply pin {name} present")
            continue
        supply_layers = sorted({shape[0] for shape in pin["shapes"]})
        checker.check(pin["use"] == use and supply_layers == ["M8", "M9"],
                      f"supply pin {name} of use {pin['use']} on {supply_layers} ({len(pin['shapes'])} shapes)")


def check_obstructions(checker, macro):
    count = {}
    for layer, *_ in macro["obstructions"]:
        count[layer] = count.get(layer, 0) + 1
    missing = [layer for layer in OBSTRUCTED_LAYERS if not count.get(layer)]
    checker.check(not missing, "obstructions on " + ", ".join(f"{layer} ({count.get(layer, 0)})"
                                                               for layer in OBSTRUCTED_LAYERS))


def check_reserved_tracks(checker, macro):
    width, height = macro["size"]
    tracks = kept_tracks([0.0, 0.0, width, height])
    half = M7_WIDTH / 2000.0
    shapes = [("obstruction", *shape[1:]) for shape in macro["obstructions"] if shape[0] == "M7"]
    for name, pin in macro["pins"].items():
        shapes += [(f"pin {name}", *shape[1:]) for shape in pin["shapes"] if shape[0] == "M7"]
    blocking = []
    for kind, x0, y0, x1, y1 in shapes:
        for x in tracks:
            if x - half < x1 - TOLERANCE_UM and x0 + TOLERANCE_UM < x + half:
                blocking.append(f"{kind} at x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} on the track at {x:.3f}")
                break
    checker.check(tracks and not blocking, f"{len(tracks)} reserved M7 tracks open over the whole height "
                  f"({len(shapes)} M7 shapes in the abstract)"
                  + (f"; {len(blocking)} shapes on them, first {blocking[:2]}" if blocking else ""))


def check_layout(checker, macro, gds_path, threads):
    """Every metal shape of the layout lies inside the abstract's pins and obstructions of its layer."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    checker.check(len(tops) == 1 and tops[0].name == macro["name"],
                  f"layout has the top cell {[cell.name for cell in tops]}")
    if len(tops) != 1:
        return
    top = tops[0]
    width, height = macro["size"]
    box = top.dbbox()
    checker.check(box.left >= -TOLERANCE_UM and box.bottom >= -TOLERANCE_UM and box.right <= width + TOLERANCE_UM
                  and box.top <= height + TOLERANCE_UM, f"layout extent {box} inside the outline")

    shapes = {}
    for layer, *rect in macro["obstructions"]:
        shapes.setdefault(layer, []).append(rect)
    for pin in macro["pins"].values():
        for layer, *rect in pin["shapes"]:
            shapes.setdefault(layer, []).append(rect)

    store = kdb.DeepShapeStore()
    store.threads = threads
    for name, number in GDS_METAL.items():
        index = layout.find_layer(number, 0)
        if index is None:
            checker.check(False, f"{name} present in the layout")
            continue
        metal = kdb.Region(top.begin_shapes_rec(index), store)
        cover = kdb.Region()
        for x0, y0, x1, y1 in shapes.get(name, []):
            cover.insert(kdb.Box(*(round(value / layout.dbu) for value in (x0, y0, x1, y1))))
        outside = metal - cover
        area = outside.area() * layout.dbu ** 2
        first = ""
        if not outside.is_empty():
            where = next(iter(outside.each())).bbox().to_dtype(layout.dbu)
            first = f", first at x {where.left:.3f} to {where.right:.3f}, y {where.bottom:.3f} to {where.top:.3f}"
        checker.check(outside.is_empty(), f"{name}: layout metal inside the abstract's shapes "
                      f"({outside.count()} pieces outside, {area:.4f} um2{first})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", help="layout of the block, whose metal the abstract must cover")
    parser.add_argument("--freeze", default="flow/freeze_outline.txt", help="outline fixed at RTL freeze")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cell", default="grackle_dpd")
    arguments = parser.parse_args()

    checker = Checker()
    print(f"views abstract: reading {arguments.lef}", flush=True)
    try:
        macros = read_lef(arguments.lef)
        frozen = read_settings(arguments.freeze)
        float(frozen["DIE_WIDTH_UM"]), float(frozen["DIE_HEIGHT_UM"])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL views abstract: {error}")
        return 1
    checker.check(list(macros) == [arguments.cell], f"abstract holds the macros {list(macros)}")
    macro = macros.get(arguments.cell)
    if macro is None or macro["size"] is None:
        print(f"FAIL views abstract: no macro {arguments.cell} with a size in {arguments.lef}")
        return 1

    check_outline(checker, macro, arguments.freeze)
    check_pins(checker, macro)
    check_obstructions(checker, macro)
    check_reserved_tracks(checker, macro)
    if arguments.gds:
        print(f"views abstract: comparing with the metal of {arguments.gds}", flush=True)
        try:
            check_layout(checker, macro, arguments.gds, arguments.threads)
        except (OSError, RuntimeError) as error:
            checker.check(False, f"layout {arguments.gds} read: {error}")

    if checker.missed:
        print(f"FAIL views abstract: {'; '.join(checker.missed)}")
        return 1
    print("PASS views abstract: outline, pin edges, supply pins, obstructions and reserved M7 tracks"
          + (" match the layout" if arguments.gds else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
