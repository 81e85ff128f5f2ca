#!/usr/bin/env python3
"""Damaged parasitics for the TT hold check.

Adds 0.2 pF to every clk_ctl leaf net with an even number in a copy of a SPEF, so that the registers on those
leaves are clocked late and a path from a register on an odd leaf to one on an even leaf misses hold. The TT hold
check, given the copy with --spef, must report hold violations in the functional mode.

usage: hold_spef_damage.py IN.spef OUT.spef
"""

import re
import sys

EXTRA_PF = 0.2
LEAF = re.compile(r"clknet_leaf_(\d+)_clk_ctl_root$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    damaged_ids = set()
    in_map = False
    damaged = 0
    current = None
    cap_done = False
    with open(source) as spef_in, open(target, "w") as spef_out:
        for line in spef_in:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    match = LEAF.match(parts[1])
                    if match and int(match.group(1)) % 2 == 0:
                        damaged_ids.add(parts[0])
                else:
                    in_map = False
            if line.startswith("*D_NET "):
                parts = line.split()
                current = parts[1] if parts[1] in damaged_ids else None
                cap_done = False
                if current:
                    line = "*D_NET %s %g\n" % (parts[1], float(parts[2]) + EXTRA_PF)
            elif current and not cap_done:
                parts = line.split()
                # The first ground capacitance of the net takes the extra load
                if len(parts) == 3 and parts[0].isdigit() and not parts[2].startswith("*"):
                    line = "%s %s %g\n" % (parts[0], parts[1], float(parts[2]) + EXTRA_PF)
                    cap_done = True
                    damaged += 1
            spef_out.write(line)
    if not damaged_ids or damaged != len(damaged_ids):
        sys.exit("damage: %d leaf nets found, %d changed" % (len(damaged_ids), damaged))
    print("damage: %d clk_ctl leaf nets given %.1f pF each" % (damaged, EXTRA_PF))


if __name__ == "__main__":
    main()
