#!/usr/bin/env python3
"""Break down the cells that layout added after synthesis, from a routed netlist.

Usage: added_cells.py NETLIST.v [--lef BLOCK.lef ...] [--out REPORT.txt]

Cells are grouped by the prefix that the layout step gives its new instances
(hold, load_slew, rebuffer, clkbuf, input, output, ...). Each hold buffer chain
is followed forward to the pin that it ends on and back to the pin that drives
it, and counted by path class:

  scan hop       ends on a scan flop's SI pin (shift mode)
  SRAM input     ends only on pins of macros other than the partitions
  partition in   ends on a partition's input pin (spine, down)
  partition out  starts at a partition's output pin (spine, up)
  port           starts at an input port or ends at an output port
  crossing       ends on a synchronizer or a crossing register
  register       any other register-to-register path, by the module that
                 holds the capturing register

Spare cells (instances named spare*) are designed in after global placement
and are counted apart from the cells that layout added, by cell type.

The script exits 1 when the netlist has no instances or a hold buffer
whose ends cannot be found, so that a bad input is never read as a zero.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DLL", "DHL", "ASYNC")
PREFIXES = ["hold", "load_slew", "rebuffer", "clkbuf", "clkload", "input",
            "output", "split", "wire", "max_length", "remap", "place", "clone",
            "gate_"]


def parse_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def parse_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not module:
        raise SystemExit(f"added_cells: no module header in {path}")
    ports = {}
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = kind
    instances = []
    body = re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
    for match in body:
        cell, name, conns = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", conns):
            # A bus pin joined to a concatenation counts each of its nets under the pin.
            nets = [net.strip() for net in value.strip("{} \n").split(",")]
            for index, net in enumerate(nets):
                pins[pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"] = net
        instances.append((cell, name, pins))
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    directions = parse_lef_directions(args.lef)
    ports, instances = parse_netlist(args.netlist)
    if not instances:
        raise SystemExit("added_cells: no instances read")

    def is_output(cell, pin):
        if (cell, pin) in directions:
            return directions[(cell, pin)] == "OUTPUT"
        return pin in OUTPUT_PINS

    cells_seen = {cell for cell, name, pins in instances if cell.endswith(("_L", "_R", "_SL"))}
    driver = {}
    loads = collections.defaultdict(list)
    by_name = {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def group(name):
        leaf = name.split(".")[-1].lstrip("\\")
        for prefix in PREFIXES:
            if leaf.startswith(prefix):
                return prefix.rstrip("_")
        return None

    def is_spare(name):
        return name.split(".")[-1].lstrip("\\").startswith("spare")

    added = collections.Counter()
    spares = collections.Counter()
    for cell, name, pins in instances:
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if is_spare(name):
            spares[cell] += 1
            continue
        key = group(name)
        if key:
            added[key] += 1

    hold = [name for cell, name, pins in instances if group(name) == "hold"]

    def through(name):
        cell, pins = by_name[name]
        ins = [net for pin, net in pins.items() if not is_output(cell, pin)]
        outs = [net for pin, net in pins.items() if is_output(cell, pin)]
        return ins, outs

    def is_endpoint(cell):
        return cell.startswith(SEQUENTIAL) or (cell, "CLK") in directions or cell not in cells_seen

    def module_of(name):
        parts = name.lstrip("\\").split(".")
        return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"

    classes = collections.Counter()
    modules = collections.Counter()
    chains = 0
    missing = 0
    for name in hold:
        ins, outs = through(name)
        if len(ins) != 1 or len(outs) != 1:
            missing += 1
            continue
        # Count each chain once, at its first buffer.
        src = driver.get(ins[0])
        if src and group(src[0]) == "hold":
            continue
        chains += 1
        # Walk back through other added buffers to the launching pin.
        start = src
        seen = 0
        while start and group(start[0]) in ("hold", "load_slew", "rebuffer") and seen < 64:
            prev_in, _ = through(start[0])
            start = driver.get(prev_in[0]) if prev_in else None
            seen += 1
        # Walk forward to every end; a chain can fan out.
        frontier = [outs[0]]
        ends = []
        seen = 0
        visited = set()
        while frontier and seen < 4096:
            net = frontier.pop(0)
            if net in visited:
                continue
            visited.add(net)
            seen += 1
            if ports.get(net.split("[")[0]) == "output":
                ends.append(("port", net))
            for load, pin in loads.get(net, []):
                if is_endpoint(by_name[load][0]):
                    ends.append((load, pin))
                else:
                    frontier.extend(through(load)[1])
        if not ends:
            missing += 1
            continue
        count = 1
        net = outs[0]
        # Length of the chain: buffers on the way to the first end.
        while True:
            next_hold = [l for l, p in loads.get(net, []) if group(l) == "hold"]
            if not next_hold:
                break
            count += 1
            net = through(next_hold[0])[1][0]
        end, pin = ends[0]
        end_cell = by_name[end][0] if end in by_name else "port"
        start_name = start[0] if start else "(port)"
        start_cell = by_name[start_name][0] if start_name in by_name else "port"
        if start is None and ins[0].split("[")[0] in ports:
            start_name = "(port)"
        macro_ends = [load for load, _ in ends if load in by_name and by_name[load][0] not in cells_seen
                      and by_name[load][0] != "rpe_part"]
        if pin == "SI":
            label = "scan hop"
        elif len(macro_ends) == len(ends):
            label = "SRAM input"
        elif end_cell == "rpe_part":
            label = "partition in"
        elif start_cell == "rpe_part":
            label = "partition out"
        elif end_cell == "port" or start_name == "(port)":
            label = "port"
        elif "sync" in end or "meta" in end or "cdc" in end:
            label = "crossing"
        else:
            label = "register"
        classes[label] += count
        if label in ("register", "crossing", "scan hop"):
            modules[(label, module_of(end))] += count
        else:
            modules[(label, pin if end_cell == "rpe_part" else module_of(end))] += count

    if missing:
        print(f"added_cells: {missing} hold buffers without a traced end", file=sys.stderr)

    lines = [f"netlist: {args.netlist}",
             f"instances (no fill, decap or tap): {sum(1 for c, n, p in instances if not c.startswith(('FILLER', 'DECAP', 'TAPCELL')))}",
             "", "added cells by kind:"]
    for key, value in added.most_common():
        lines.append(f"  {key:12s} {value:6d}")
    lines += ["", f"spare cells: {sum(spares.values())}, by type:"]
    for key, value in sorted(spares.items()):
        lines.append(f"  {key:24s} {value:6d}")
    lines += ["", f"hold buffers: {len(hold)} in {chains} chains, by path class:"]
    for key, value in classes.most_common():
        lines.append(f"  {key:14s} {value:6d}")
    lines += ["", "hold buffers by class and capturing module or partition pin (top 30):"]
    for (label, where), value in modules.most_common(30):
        lines.append(f"  {label:14s} {value:6d}  {where}")
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    sys.stdout.write(report)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
