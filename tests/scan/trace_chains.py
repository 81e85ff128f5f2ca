#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SHIFT_HIGH = {"test_mode", "scan_en"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def plain(name):
    """Return a netlist or database name without escapes, braces and the escape's closing space."""
    name = name.strip().strip("{}")
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("trace_chains: module %s not found in %s" % (top, path))
    header_end = text.find(";", start.end()) + 1
    end = text.find("endmodule", header_end)
    body = text[header_end:end]
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)

    netlist = {"header": text[start.start():header_end], "declarations": [],
               "assigns": [], "statements": {}, "cells": {}, "pins": {}, "aliases": {}}
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            netlist["aliases"][plain(match.group(1))] = plain(match.group(2))
            netlist["assigns"].append(statement)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "reg", "module"):
            if statement.strip():
                netlist["declarations"].append(statement)
            continue
        name = plain(match.group(2))
        netlist["cells"][name] = match.group(1)
        netlist["pins"][name] = {pin: plain(net or "") for pin, net in CONNECTION.findall(match.group(3))}
        netlist["statements"][name] = statement
    return netlist


def write_cone(netlist, drivers, resolve, chains, path):
    """Write the cells that some scan_out pins depend on in shift mode: the chains, clocks and scan enables.

    A scan flop ignores D while SE is high, so the cone stops at D, and D is left undriven. An SE that is not
    high then turns the flop unknown instead of taking functional data.
    """
    pins = netlist["pins"]
    cells = netlist["cells"]
    keep = set()
    queue = [resolve("scan_out[%d]" % chain) for chain in chains]
    while queue:
        net = resolve(queue.pop())
        if net not in drivers or drivers[net][0] in keep:
            continue
        name = drivers[net][0]
        keep.add(name)
        for pin, source in pins[name].items():
            if pin in OUTPUT_PINS or not source or (pin == "D" and cells[name].startswith("SDF")):
                continue
            queue.append(source)

    with open(path, "w") as out:
        out.write(netlist["header"] + "\n")
        for statement in netlist["declarations"]:
            out.write(statement.strip() + " ;\n")
        for name in sorted(keep):
            statement = netlist["statements"][name]
            if cells[name].startswith("SDF"):
                statement = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", ".D()", statement)
            out.write(statement.strip() + " ;\n")
        for statement in netlist["assigns"]:
            out.write(statement.strip() + " ;\n")
        out.write("endmodule\n")
    return len(keep)


def read_chain_file(path):
    chains = {}
    for line in open(path):
        line = line.split("#")[0]
        fields = re.findall(r"\{[^}]*\}|\S+", line)
        if not fields:
            continue
        chains[int(fields[0])] = [plain(field) for field in fields[1:]]
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain definition, one line per chain")
    parser.add_argument("--plusargs", required=True, help="file to write the testbench arguments to")
    parser.add_argument("--cone", help="write the shift-mode cone of each group of chains to CONE_<group>.v")
    parser.add_argument("--groups", type=int, default=1, help="groups of chains, one cone each")
    parser.add_argument("--top", default="grackle_dpd")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    cells = netlist["cells"]
    pins = netlist["pins"]
    aliases = netlist["aliases"]
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
    print("trace_chains: %d cells, %d scan flops in %s" % (len(cells), len(scan_flops), args.netlist))
    if not scan_flops:
        sys.exit("trace_chains: the netlist has no scan flops")

    # Index the driver of every net
    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    def resolve(net):
        seen = 0
        while net in aliases and seen < 16:
            net = aliases[net]
            seen += 1
        return net

    def enable_source(net):
        """Follow a scan enable back through the buffers of its tree."""
        net = resolve(net)
        for _ in range(64):
            if net not in drivers or not cells[drivers[net][0]].startswith(("BUF", "HB")):
                break
            net = resolve(pins[drivers[net][0]].get("A", ""))
        return net

    defined = read_chain_file(args.chains)
    errors = []
    on_chain = set()
    plusargs = []

    for chain in range(CHAINS):
        flops = []
        inverted = 0
        latches = 0
        net = resolve("scan_out[%d]" % chain)
        problem = None
        while net != "scan_in[%d]" % chain:
            if net not in drivers:
                problem = "net %s has no driver in the chain" % net
                break
            name, pin = drivers[net]
            cell = cells[name]
            if cell.startswith("SDF") and pin == "QN":
                flops.append(name)
                inverted ^= 1
                net = pins[name].get("SI", "")
            elif cell.startswith(("DLL", "DHL")) and pin == "Q":
                latches += 1
                net = pins[name].get("D", "")
            elif cell.startswith(("BUF", "HB")):
                net = pins[name].get("A", "")
            elif cell.startswith("INV"):
                inverted ^= 1
                net = pins[name].get("A", "")
            elif cell.startswith("AND2") and {resolve(pins[name].get(p, "")) for p in ("A", "B")} & SHIFT_HIGH:
                # A gate that quiets scan_out in functional mode passes the chain while shifting
                sources = [pins[name].get(p, "") for p in ("A", "B")]
                net = sources[1] if resolve(sources[0]) in SHIFT_HIGH else sources[0]
            else:
                problem = "the chain passes through %s (%s), pin %s" % (name, cell, pin)
                break
            net = resolve(net)
            if len(flops) > len(scan_flops):
                problem = "the chain loops"
                break
        flops.reverse()

        if problem:
            errors.append("chain %d: %s" % (chain, problem))
            print("trace_chains: chain %2d broken: %s" % (chain, problem))
            continue

        # Compare with the definition, leaving out the lockup latches that it may list
        expected = [name for name in defined.get(chain, []) if not cells.get(name, "").startswith(("DLL", "DHL"))]
        if chain not in defined:
            errors.append("chain %d is missing from %s" % (chain, args.chains))
        elif flops != expected:
            first = next((i for i, pair in enumerate(zip(flops, expected)) if pair[0] != pair[1]),
                         min(len(flops), len(expected)))
            errors.append("chain %d differs from its definition at position %d: netlist %s, definition %s"
                          % (chain, first, flops[first] if first < len(flops) else "end",
                             expected[first] if first < len(expected) else "end"))

        repeated = on_chain & set(flops)
        if repeated:
            errors.append("chain %d shares %d flops with another chain" % (chain, len(repeated)))
        on_chain |= set(flops)

        wrong_enable = [name for name in flops if enable_source(pins[name].get("SE", "")) != "scan_en"]
        if wrong_enable:
            errors.append("chain %d: %d flops have SE off scan_en, first %s"
                          % (chain, len(wrong_enable), wrong_enable[0]))

        print("trace_chains: chain %2d has %5d flops, %d lockup latches, %s" %
              (chain, len(flops), latches, "inverting" if inverted else "not inverting"))
        plusargs.append("+length%d=%d +invert%d=%d" % (chain, len(flops), chain, inverted))

    missing = scan_flops - on_chain
    if missing:
        errors.append("%d scan flops are on no chain, first %s" % (len(missing), sorted(missing)[0]))

    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")

    # Write the cone of each group of chains, so that the groups can be simulated side by side
    if args.cone:
        for group in range(args.groups):
            members = range(group * CHAINS // args.groups, (group + 1) * CHAINS // args.groups)
            path = "%s_%d.v" % (args.cone, group)
            kept = write_cone(netlist, drivers, resolve, members, path)
            print("trace_chains: chains %d to %d depend on %d cells in shift mode, written to %s"
                  % (members[0], members[-1], kept, path))

    for error in errors:
        print("trace_chains: ERROR " + error)
    if errors:
        sys.exit(1)
    print("trace_chains: %d flops on %d chains match the definition" % (len(on_chain), CHAINS))


if __name__ == "__main__":
    main()
