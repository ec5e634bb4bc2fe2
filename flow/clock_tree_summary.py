#!/usr/bin/env python3
# ==============================================================================
# clock_tree_summary.py: levels, buffers, gated branches and wire of the trees
# ==============================================================================
# python3 flow/clock_tree_summary.py TREE_DUMP [WIRE_LENGTHS] [--roles FILE]
# Reads the dump of flow/clock_tree_report.tcl and, for a routed database, the
# lengths of flow/clock_wire_length.py, and prints:
#   - the cells of each clock's tree by role and type: inner tree buffers,
#     leaf buffers (those that drive registers), delay buffers (the tree
#     builder's latency balancing), clock gates and dummy loads (cells on a
#     clock net that drive no clock net and are no register or macro);
#   - each level: cells, routed wire, wire capacitance, arrival at slow;
#   - each gated branch: registers, arrival at the gate's input, and the
#     registers' arrival at slow;
#   - the delay buffers of each branch;
#   - the hold cells on paths between the clocks.
# With --roles, it also writes "clock role instance" for every cell of the
# trees, for flow/clock_power_report.tcl. Any line that it cannot read, or a
# missing end mark, stops it with an error.

import re
import sys
from collections import Counter, defaultdict

NODE = re.compile(r"NODE (\d+) (\S+) (\S+) ([\d.]+) ([\d.]+) (\d+) (\S+) ([\d.]+) ([\d.]+) (\S+) (\S+) (\S+)$")
SINK = re.compile(r"SINK (\d+) (\S+) (\S+) (\S+) ([\d.]+) ([\d.]+) (\S+) (\S+) (\S+)$")
ROOT = re.compile(r"ROOT (\S+) (\S+) (\d+)$")
HOLD = re.compile(r"HOLDCELLS total (\d+) aclk_to_clk (\d+) clk_to_aclk (\d+)$")
CROSS = re.compile(r"CROSSING (\S+) (\S+) endpoints (\d+) worst_hold_fast (\S+)$")


def number(text):
    return None if text == "-" else float(text)


def fail(message):
    sys.exit("clock_tree_summary.py: " + message)


def read_dump(path):
    nodes, sinks, roots, extra = {}, [], {}, []
    clock = None
    ended = False
    with open(path) as dump:
        for line in dump:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line == "END":
                ended = True
                continue
            match = ROOT.match(line)
            if match:
                clock = match.group(1)
                roots[clock] = match.group(2)
                continue
            match = NODE.match(line)
            if match:
                level, name, cell, x, y, fanout, net, wire, pins, slow, fast, parent = match.groups()
                nodes[name] = dict(clock=clock, level=int(level), name=name, cell=cell, x=float(x), y=float(y),
                                   fanout=int(fanout), net=net, wire_ff=float(wire), pin_ff=float(pins),
                                   slow=number(slow), fast=number(fast), parent=parent, children=[])
                continue
            match = SINK.match(line)
            if match:
                level, name, cell, pin, x, y, slow, fast, parent = match.groups()
                sinks.append(dict(clock=clock, level=int(level), name=name, cell=cell, pin=pin, x=float(x),
                                  y=float(y), slow=number(slow), fast=number(fast), parent=parent))
                continue
            if HOLD.match(line) or CROSS.match(line):
                extra.append(line)
                continue
            fail("unread line in %s: %s" % (path, line))
    if not ended:
        fail("%s has no end mark" % path)
    if not roots or not nodes or not sinks:
        fail("%s holds no tree" % path)
    return nodes, sinks, roots, extra


def read_lengths(path):
    lengths, layers, ended = {}, [], False
    with open(path) as data:
        for line in data:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "NET" and len(words) == 3:
                lengths[words[1]] = float(words[2])
            elif words[0] == "LAYER" and len(words) == 4:
                layers.append((words[1], float(words[2]), float(words[3])))
            elif words == ["END"]:
                ended = True
            else:
                fail("unread line in %s: %s" % (path, line.strip()))
    if not ended:
        fail("%s has no end mark" % path)
    return lengths, layers


def is_gate(cell):
    return "lgcp" in cell


def sink_kind(sink):
    cell = sink["cell"]
    if cell.startswith("RM_"):
        return "macro"
    if "dff" in cell or "sdfrbp" in cell or "dll" in cell:
        return "register"
    if cell.startswith("sg13g2_antenna"):
        return "diode"
    return "dummy"


def main():
    args = sys.argv[1:]
    roles_path = None
    if "--roles" in args:
        index = args.index("--roles")
        if index + 1 >= len(args):
            fail("--roles needs a file")
        roles_path = args[index + 1]
        del args[index:index + 2]
    if len(args) not in (1, 2):
        fail("usage: clock_tree_summary.py TREE_DUMP [WIRE_LENGTHS] [--roles FILE]")
    sys.argv[1:] = args
    nodes, sinks, roots, extra = read_dump(sys.argv[1])
    lengths, layers = read_lengths(sys.argv[2]) if len(sys.argv) == 3 else ({}, [])
    for node in nodes.values():
        if node["parent"] in nodes:
            nodes[node["parent"]]["children"].append(node["name"])
    for sink in sinks:
        if sink["parent"] in nodes:
            nodes[sink["parent"]].setdefault("sinks", []).append(sink)

    def gate_of(name):
        while name in nodes:
            if is_gate(nodes[name]["cell"]):
                return name
            name = nodes[name]["parent"]
        return None

    def role(node):
        if is_gate(node["cell"]):
            return "clock gate"
        if "delaybuf" in node["name"]:
            return "delay buffer"
        if any(sink_kind(s) in ("register", "macro") for s in node.get("sinks", [])):
            return "leaf buffer"
        return "inner buffer"

    if roles_path:
        with open(roles_path, "w") as out:
            out.write("# Roles of the clock-tree cells, written by flow/clock_tree_summary.py\n")
            # Where a cell stands: below a clock gate, on the trunk (a gate
            # lies below it) or on a free branch (registers that no gate stops).
            def feeds_gate(name):
                below = list(nodes[name]["children"])
                while below:
                    child = below.pop()
                    if is_gate(nodes[child]["cell"]):
                        return True
                    below.extend(nodes[child]["children"])
                return False

            def where(name):
                if name not in nodes:
                    return "trunk"
                if gate_of(nodes[name]["parent"]):
                    return "below_gate"
                if is_gate(nodes[name]["cell"]) or feeds_gate(name):
                    return "trunk"
                return "free_branch"

            for node in nodes.values():
                out.write("%s %s %s %s\n" % (node["clock"], role(node).replace(" ", "_"), where(node["name"]),
                                             node["name"]))
            for sink in sinks:
                if sink_kind(sink) in ("register", "macro"):
                    continue
                place = "below_gate" if gate_of(sink["parent"]) else where(sink["parent"])
                out.write("%s %s %s %s\n" % (sink["clock"], sink_kind(sink).replace("dummy", "dummy_load"), place,
                                             sink["name"]))
            out.write("END\n")

    print("Clock trees read from %s%s" % (sys.argv[1].split("/")[-1],
                                            ", routed wire from " + sys.argv[2].split("/")[-1] if lengths else ""))
    for clock in roots:
        clock_nodes = [n for n in nodes.values() if n["clock"] == clock]
        clock_sinks = [s for s in sinks if s["clock"] == clock]
        print()
        print("== %s" % clock)
        print()
        print("Cells by role and type")
        roles = Counter((role(n), n["cell"]) for n in clock_nodes)
        roles.update(("dummy load" if sink_kind(s) == "dummy" else sink_kind(s), s["cell"]) for s in clock_sinks)
        for (name, cell), count in sorted(roles.items()):
            print("  %-14s %-34s %6d" % (name, cell, count))

        print()
        print("Levels (level 1 is driven by the pin)")
        print("  %5s %6s %-36s %10s %10s %15s" % ("level", "cells", "types", "wire um", "wire fF", "arrival slow"))
        by_level = defaultdict(list)
        for node in clock_nodes:
            by_level[node["level"]].append(node)
        for level in sorted(by_level):
            group = by_level[level]
            types = Counter(n["cell"].replace("sg13g2_", "") for n in group)
            wire = sum(lengths.get(n["net"], 0.0) for n in group)
            arrivals = [n["slow"] for n in group if n["slow"] is not None]
            print("  %5d %6d %-36s %10s %10.1f %7.3f-%.3f" % (
                level, len(group), " ".join("%s:%d" % kv for kv in sorted(types.items())),
                "%.0f" % wire if lengths else "-", sum(n["wire_ff"] for n in group),
                min(arrivals), max(arrivals)))
        registers = [s for s in clock_sinks if sink_kind(s) == "register" and s["slow"] is not None]
        if registers:
            times = [s["slow"] for s in registers]
            levels = [s["level"] for s in registers]
            print("  registers: %d at levels %d to %d, arrival at slow %.3f to %.3f, mean %.3f" % (
                len(registers), min(levels), max(levels), min(times), max(times), sum(times) / len(times)))
        if lengths:
            print("  routed clock wire: %.0f um" % sum(lengths.get(n["net"], 0.0) for n in clock_nodes)
                  + (" (pin net %.0f um)" % lengths.get(roots[clock], 0.0)))

        print()
        print("Gated branches (arrival at slow, ns)")
        print("  %-26s %6s %7s %8s %7s %7s %7s %7s" % ("gate", "regs", "macros", "gate in", "min", "mean", "max",
                                                      "levels"))
        branches = defaultdict(list)
        for sink in clock_sinks:
            if sink_kind(sink) in ("register", "macro") and sink["slow"] is not None:
                branches[gate_of(sink["parent"]) or "(no gate)"].append(sink)
        for gate in sorted(branches, key=lambda g: (g == "(no gate)", g)):
            group = branches[gate]
            times = [s["slow"] for s in group]
            gate_in = nodes[gate]["slow"] if gate in nodes else None
            print("  %-26s %6d %7d %8s %7.3f %7.3f %7.3f %3d-%-3d" % (
                gate.replace("/u_cell", ""), sum(1 for s in group if sink_kind(s) == "register"),
                sum(1 for s in group if sink_kind(s) == "macro"),
                "%.3f" % gate_in if gate_in is not None else "pin", min(times), sum(times) / len(times),
                max(times), min(s["level"] for s in group), max(s["level"] for s in group)))

        delays = [n for n in clock_nodes if role(n) == "delay buffer"]
        if delays:
            print()
            print("Delay buffers by the branch they delay")
            feeds = Counter()
            for node in delays:
                below = [node["name"]]
                targets = set()
                while below:
                    name = below.pop()
                    if is_gate(nodes[name]["cell"]):
                        targets.add(name.replace("/u_cell", ""))
                        continue
                    below.extend(nodes[name]["children"])
                    if any(sink_kind(s) == "register" for s in nodes[name].get("sinks", [])):
                        targets.add("(no gate)")
                feeds[", ".join(sorted(targets)) or "(none)"] += 1
            for target, count in sorted(feeds.items(), key=lambda kv: -kv[1]):
                print("  %4d ahead of %s" % (count, target))

    if layers:
        print()
        print("Routed wire by layer (um)")
        for layer, clock_um, signal_um in layers:
            print("  %-8s clock %9.0f  signal %10.0f" % (layer, clock_um, signal_um))
    print()
    if not any(line.startswith("HOLDCELLS") for line in extra):
        fail("no hold-cell count in " + sys.argv[1])
    for line in extra:
        print(line)


if __name__ == "__main__":
    main()
