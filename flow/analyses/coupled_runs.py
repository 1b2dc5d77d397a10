#!/usr/bin/env python3
import argparse
import importlib.machinery
import importlib.util
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def layout_reader():
    path = os.path.join(ROOT, "checks/rule_spacing")
    loader = importlib.machinery.SourceFileLoader("rule_spacing", path)
    spec = importlib.util.spec_from_loader("rule_spacing", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def read_spef(path, victims):
    """Total capacitance of each victim and its coupling to every other net, in fF."""
    names = {}
    pins = {}
    sections = {}
    scale = None
    net = None
    part = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2]]
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and net is None:
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                part = None
                if net in victims:
                    sections[net] = {"total": float(words[2]), "entries": []}
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
            elif words[0] == "*END":
                net = part = None
            elif part == "*CONN" and words[0] in ("*I", "*P"):
                pins[words[1]] = net
            elif part == "*CAP" and net in sections and len(words) == 4:
                sections[net]["entries"].append((words[1], words[2], float(words[3])))
    if scale is None:
        raise SystemExit("%s: no *C_UNIT" % path)

    def owner(node):
        if node in pins:
            return pins[node]
        head = node.split(":")[0]
        return names.get(head, head)

    result = {}
    for victim, section in sections.items():
        couplings = {}
        for first, second, value in section["entries"]:
            other = owner(second) if owner(first) == victim else owner(first)
            couplings[other] = couplings.get(other, 0.0) + value * scale
        result[victim] = (section["total"] * scale, couplings)
    return result


def runs(design, victim, aggressor, reach):
    """Length that two nets' wires run side by side on each layer, within reach, and the
    least gap there. Overlapping pieces count once."""
    spans = {}
    for layer, box, _, what in design.nets[victim]["wiring"]:
        if what != "wire":
            continue
        for other_layer, other, _, other_what in design.nets[aggressor]["wiring"]:
            if other_layer != layer or other_what != "wire":
                continue
            dx = max(other[0] - box[2], box[0] - other[2])
            dy = max(other[1] - box[3], box[1] - other[3])
            if 0 < dx <= reach[layer] and dy < 0:
                span = ("y", max(box[1], other[1]), min(box[3], other[3]), dx)
            elif 0 < dy <= reach[layer] and dx < 0:
                span = ("x", max(box[0], other[0]), min(box[2], other[2]), dy)
            else:
                continue
            spans.setdefault(layer, []).append(span)
    found = {}
    for layer, items in spans.items():
        total = 0
        for axis in ("x", "y"):
            end = None
            for _, low, high, _ in sorted(item for item in items if item[0] == axis):
                if end is None or low > end:
                    total += high - low
                    end = high
                elif high > end:
                    total += high - end
                    end = high
        found[layer] = (total, min(item[3] for item in items))
    return found


def driver_of(design, lef, net):
    for instance, pin in design.nets[net]["terms"]:
        if instance == "PIN":
            return "port %s" % pin
        master = design.components[instance][0]
        if lef.macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return "%s/%s (%s)" % (instance, pin, master)
    return "none"


def main():
    parser = argparse.ArgumentParser(description="The largest aggressors of a net: coupling from the SPEF, "
                                                 "the wires they run beside it on from the DEF, and their drivers.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--tracks", type=int, default=3, help="wires up to this many pitches apart run together")
    options = parser.parse_args()

    reader = layout_reader()
    lef = reader.Lef()
    for path in options.lef:
        lef.read(path)
    design = reader.Def(options.def_path, lef)
    units = design.units
    reach = {layer: options.tracks * (facts["pitch"] or 0) * units for layer, facts in lef.layers.items()}
    parasitics = read_spef(options.spef, set(options.nets))
    status = 0
    for victim in options.nets:
        if victim not in design.nets or victim not in parasitics:
            print("%s: not in the DEF or the SPEF" % victim)
            status = 2
            continue
        total, couplings = parasitics[victim]
        length = {}
        for layer, box, _, what in design.nets[victim]["wiring"]:
            if what == "wire":
                length[layer] = length.get(layer, 0) + max(box[2] - box[0], box[3] - box[1])
        print("%s: %.2f fF, %.2f fF of it coupled, driven by %s, wire %s" % (
            victim, total, sum(couplings.values()), driver_of(design, lef, victim),
            ", ".join("%s %.1f um" % (layer, value / units) for layer, value in
                      sorted(length.items(), key=lambda item: lef.layers[item[0]]["order"]))))
        for other, value in sorted(couplings.items(), key=lambda item: -item[1])[:options.limit]:
            together = runs(design, victim, other, reach) if other in design.nets else {}
            print("  %-24s %6.3f fF  %-52s %s" % (
                other, value, driver_of(design, lef, other) if other in design.nets else "",
                ", ".join("%s %.1f um at %.0f nm" % (layer, run / units, gap * 1000 / units)
                          for layer, (run, gap) in sorted(together.items(),
                                                          key=lambda item: lef.layers[item[0]]["order"]))
                or "no parallel wire"))
    return status


if __name__ == "__main__":
    sys.exit(main())
