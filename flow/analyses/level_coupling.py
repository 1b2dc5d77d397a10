#!/usr/bin/env python3
import argparse
import collections
import importlib.util
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PARTITION = re.compile(r"^(u_part\d)/")
CORNERS = ("SS", "TT", "FF")
REACH = 300               # nm, farthest two shapes are taken to couple
LISTED = 10


def engine_module():
    path = os.path.join(ROOT, "flow/scripts/flat_engine.py")
    spec = importlib.util.spec_from_file_location("flat_engine", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# SPEF
def read_spef(path, prefix="", alias=None):
    """Total capacitance of every net and the coupling of every net pair, in fF, each pair
    as its first net's section lists it."""
    alias = alias or {}
    names = {}
    totals = {}
    pins = {}
    entries = []
    scale = None
    net = None
    section = None
    for line in open(path):
        if line.startswith("*"):
            if line.startswith("*D_NET"):
                words = line.split()
                net = words[1]
                totals[net] = float(words[2])
                section = None
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif net is None:
                if line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END")):
                section = None
            elif section == "conn":
                pins[line.split()[1]] = net
            continue
        if section == "cap":
            words = line.split()
            if len(words) == 4:
                entries.append((net, words[1], words[2], float(words[3])))
    if scale is None or not totals:
        raise SystemExit("level_coupling: %s is no SPEF" % path)

    def full(key):
        name = prefix + names.get(key, key)
        return alias.get(name, name)

    def node_net(node):
        base = node.rsplit(":", 1)[0] if ":" in node else node
        return base if base in totals else pins.get(node)

    pairs = collections.defaultdict(float)
    for owner, first, second, value in entries:
        ends = (node_net(first), node_net(second))
        other = ends[1] if ends[0] == owner else ends[0]
        if other is not None and other != owner:
            pairs[(full(owner), full(other))] += value * scale
    return {full(key): value * scale for key, value in totals.items()}, pairs


def stitched(top_spef, part_spef, alias, partitions):
    totals, pairs = read_spef(top_spef)
    for partition in partitions:
        part_totals, part_pairs = read_spef(part_spef, partition + "/", alias)
        for name, value in part_totals.items():
            totals[name] = totals.get(name, 0.0) + value
        for key, value in part_pairs.items():
            pairs[key] += value
    return totals, pairs


# GEOMETRY
def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None


def relation(top_shapes, part_shapes):
    """The layer pair where two nets lie closest, weighted by a plate and a side estimate."""
    weights = collections.defaultdict(float)
    for top_layer, top in top_shapes:
        upper = layer_number(top_layer)
        if upper is None:
            continue
        for part_layer, part in part_shapes:
            lower = layer_number(part_layer)
            if lower is None:
                continue
            dx = max(part[0] - top[2], top[0] - part[2])
            dy = max(part[1] - top[3], top[1] - part[3])
            if upper != lower:
                if dx < 0 and dy < 0:
                    weights[(top_layer, part_layer)] += dx * dy / (90.0 * abs(upper - lower))
            elif 0 <= max(dx, dy) <= REACH and min(dx, dy) < 0:
                weights[(top_layer, part_layer)] += -min(dx, dy) * 50.0 / max(dx, dy, 1)
    if not weights:
        return None
    return max(weights.items(), key=lambda item: item[1])[0]


def class_name(layers):
    if layers is None:
        return "no wires within reach"
    top, part = layers
    if top == part:
        return "top %s beside partition %s" % (top, part)
    return "top %s %s partition %s" % (top, "over" if layer_number(top) > layer_number(part) else "under", part)


# TIMING AND NOISE
def timing_rows(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        return None
    rows = {}
    for reading, mode, corner, check, worst, crossing in re.findall(
            r"^(stitched|flat)\s+(\S+)\s+(\S+)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+\d+$", open(path).read(), re.M):
        rows[(reading, mode, corner, check)] = (float(worst), crossing)
    return rows


def endpoint(log, path_type):
    """Endpoint of the worst path of a type in a timing log."""
    if not os.path.isfile(log):
        return "no log"
    worst = None
    kind = end = None
    for line in open(log):
        words = line.split()
        if line.startswith("Endpoint:"):
            end = words[1]
        elif line.startswith("Path Type:"):
            kind = words[2]
        elif len(words) >= 3 and words[1:3] == ["slack", "(MET)"] or words[1:3] == ["slack", "(VIOLATED)"]:
            if kind == path_type and (worst is None or float(words[0]) < worst[0]):
                worst = (float(words[0]), end)
    return worst[1] if worst else "none"


def crosstalk_rows(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        return None
    rows = {}
    for level, mode, corner, check, plain, terms, bound in re.findall(
            r"^(flat|stitched)\s+(\S+)\s+(\S+)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)", open(path).read(), re.M):
        rows[(level, mode, corner, check)] = (float(plain), float(terms), float(bound))
    return rows


def glitch_rows(folder, level, corner):
    path = os.path.join(folder, "glitch", "%s_%s" % (level, corner), "glitch_%s_%s.json" % (level, corner))
    if not os.path.isfile(path):
        return None
    return {row["net"]: row for row in json.load(open(path))["rows"]}


# REPORT
def pair_table(lines, pairs, reference, classes, title):
    lines += ["", title, "%-34s %6s %9s %9s %9s  %s" % ("class", "pairs", "flat fF", "stitched", "change",
                                                        "largest pair (fF in the flat SPEF)")]
    grouped = collections.defaultdict(list)
    for key, value in pairs.items():
        grouped[classes[key]].append((value, reference.get(key, 0.0), key))
    for name, rows in sorted(grouped.items(), key=lambda item: -sum(row[0] for row in item[1])):
        largest = max(rows)
        lines.append("%-34s %6d %9.2f %9.2f %+9.2f  %s - %s %.3f" % (
            name, len(rows), sum(row[0] for row in rows), sum(row[1] for row in rows),
            sum(row[0] - row[1] for row in rows), largest[2][0], largest[2][1], largest[0]))
    if not grouped:
        lines.append("none")


def main():
    parser = argparse.ArgumentParser(description="Coupling between the top's nets and the partitions' nets in the "
                                                 "flat extraction, against the stitched one.")
    parser.add_argument("--flat-spef", required=True)
    parser.add_argument("--detail-spef", help="the same layout extracted with a lower coupling threshold")
    parser.add_argument("--alone-spef", help="the partitions extracted alone, each at its place in the top")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--timing", help="work folder of the flat timing")
    parser.add_argument("--crosstalk", help="work folder of the crosstalk check")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    flat_engine = engine_module()
    engine = flat_engine.Engine(options)
    engine.read()
    engine.join()
    alias = {"%s/%s" % key: name for key, name in engine.top_of_part.items()}
    boundary = set(alias.values())
    partitions = sorted(engine.placements)

    flat_totals, flat_pairs = read_spef(options.flat_spef)
    stitched_totals, stitched_pairs = stitched(options.top_spef, options.part_spef, alias, partitions)

    shapes = {}

    def shapes_of(name):
        if name not in shapes:
            match = PARTITION.match(name)
            if match and name[match.end():] in engine.part_nets:
                shapes[name] = engine.shapes_of(engine.part_nets[name[match.end():]], engine.placements[match.group(1)])
            elif name in engine.top_nets:
                shapes[name] = engine.shapes_of(engine.top_nets[name], None)
            else:
                shapes[name] = []
        return shapes[name]

    def across(pairs):
        found = {}
        for (first, second), value in pairs.items():
            if not PARTITION.match(first) and PARTITION.match(second):
                found[(first, second)] = value
        return found

    def classify(pairs):
        classes = {}
        for key in pairs:
            if key[0] in boundary:
                classes[key] = "boundary net, partition's own"
            else:
                classes[key] = class_name(relation(shapes_of(key[0]), shapes_of(key[1])))
        return classes

    lines = ["flat SPEF      %s" % options.flat_spef,
             "stitched SPEF  %s, %s at %s" % (options.top_spef, options.part_spef, ", ".join(partitions))]

    # COUPLING ACROSS THE LEVELS
    crossing = across(flat_pairs)
    reference = {key: stitched_pairs.get(key, 0.0) for key in crossing}
    pair_table(lines, crossing, reference, classify(crossing),
               "Couplings between a top net and a partition net, at sign-off's threshold:")
    gone = {key: value for key, value in across(stitched_pairs).items() if key not in flat_pairs}
    lines.append("stitched couplings of a boundary net that the flat SPEF no longer holds: %d, %.2f fF"
                 % (len(gone), sum(gone.values())))
    if options.detail_spef:
        _, detail_pairs = read_spef(options.detail_spef)
        detail = across(detail_pairs)
        pair_table(lines, detail, {key: stitched_pairs.get(key, 0.0) for key in detail}, classify(detail),
                   "The same in the extraction with the lower coupling threshold (%s):" % options.detail_spef)

    # CAPACITANCE
    over = set()
    for name in engine.top_nets:
        if name not in boundary and any(flat_engine.overlap(box, placement.outline) for _, box in shapes_of(name)
                                        for placement in engine.placements.values()):
            over.add(name)
    groups = collections.OrderedDict((("top nets over a partition", []), ("other top nets", []),
                                      ("boundary nets", []), ("partition nets", [])))
    for name, value in flat_totals.items():
        change = value - stitched_totals.get(name, 0.0)
        if PARTITION.match(name):
            groups["partition nets"].append((change, name, value))
        elif name in boundary:
            groups["boundary nets"].append((change, name, value))
        elif name in over:
            groups["top nets over a partition"].append((change, name, value))
        else:
            groups["other top nets"].append((change, name, value))
    missing = sorted(set(stitched_totals) - set(flat_totals))
    lines += ["", "Total capacitance of each net, flat against stitched (fF):",
              "%-28s %6s %10s %10s  %-40s %s" % ("nets", "count", "flat", "change", "largest rise", "largest fall")]
    for name, rows in groups.items():
        if not rows:
            continue
        rise = max(rows)
        fall = min(rows)
        lines.append("%-28s %6d %10.1f %+10.1f  %-40s %s" % (
            name, len(rows), sum(row[2] for row in rows), sum(row[0] for row in rows),
            "%s %+.2f (%.2f)" % (rise[1], rise[0], rise[2]), "%s %+.2f (%.2f)" % (fall[1], fall[0], fall[2])))
    lines.append("nets of the stitched SPEFs not in the flat one: %d%s" % (
        len(missing), " (%s)" % ", ".join(missing[:LISTED]) if missing else ""))
    rising = sorted((row for rows in groups.values() for row in rows), reverse=True)[:LISTED]
    lines.append("Largest rises: " + ", ".join("%s %+.2f" % (name, change) for change, name, _ in rising))

    # The extraction of a partition depends on where it stands, so the partitions are also
    # extracted alone at their places. Flat against alone is then the top's own share.
    if options.alone_spef:
        alone, _ = read_spef(options.alone_spef)
        lines += ["", "Partition nets, stitched, alone at the partition's place, and flat (fF):",
                  "%-9s %6s %10s %10s %10s %9s %9s  %s" % ("partition", "nets", "stitched", "alone", "flat",
                                                            "place", "top", "largest rise from the top")]
        for partition in partitions:
            rows = [(flat_totals[name] - alone[name], name, stitched_totals.get(name, 0.0), alone[name],
                     flat_totals[name]) for name in flat_totals
                    if name.startswith(partition + "/") and name in alone]
            largest = max(rows)
            lines.append("%-9s %6d %10.1f %10.1f %10.1f %+9.1f %+9.1f  %s %+.2f" % (
                partition, len(rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                sum(row[4] for row in rows), sum(row[3] - row[2] for row in rows),
                sum(row[4] - row[3] for row in rows), largest[1], largest[0]))

    # TIMING
    if options.timing:
        rows = timing_rows(options.timing)
        lines += ["", "Flat timing, worst slack (ps), stitched against flat:"]
        if rows is None:
            lines.append("no flat timing summary in %s" % options.timing)
        else:
            lines.append("%-6s %-6s %-6s %10s %10s %8s %12s %12s  %s" % (
                "mode", "corner", "check", "stitched", "flat", "change", "crossing st", "crossing fl",
                "worst endpoint, flat"))
            for (reading, mode, corner, check), (worst, crossing) in sorted(rows.items()):
                if reading != "flat" or ("stitched", mode, corner, check) not in rows:
                    continue
                before, before_crossing = rows[("stitched", mode, corner, check)]
                lines.append("%-6s %-6s %-6s %10.1f %10.1f %+8.1f %12s %12s  %s" % (
                    mode, corner, check, before, worst, worst - before, before_crossing, crossing,
                    endpoint(os.path.join(options.timing, "flat_%s_%s.log" % (mode, corner)),
                             "max" if check == "setup" else "min")))

    # CROSSTALK AND GLITCH
    if options.crosstalk:
        rows = crosstalk_rows(options.crosstalk)
        lines += ["", "Crosstalk check, slack with the terms (ps), stitched against flat:"]
        if not rows:
            lines.append("no crosstalk summary in %s" % options.crosstalk)
        else:
            lines.append("%-6s %-6s %-6s %9s %9s %9s %9s %9s" % ("mode", "corner", "check", "plain st", "plain fl",
                                                                 "terms st", "terms fl", "change"))
            for (level, mode, corner, check), figures in sorted(rows.items()):
                if level != "flat" or ("stitched", mode, corner, check) not in rows:
                    continue
                before = rows[("stitched", mode, corner, check)]
                lines.append("%-6s %-6s %-6s %9.1f %9.1f %9.1f %9.1f %+9.1f" % (
                    mode, corner, check, before[0], figures[0], before[1], figures[1], figures[1] - before[1]))
        for corner in CORNERS:
            flat = glitch_rows(options.crosstalk, "flat", corner)
            before = glitch_rows(options.crosstalk, "stitched", corner)
            if flat is None or before is None:
                lines.append("glitch %s: no results of both readings" % corner)
                continue
            changes = sorted((row["peak_mv"] - before[name]["peak_mv"], name) for name, row in flat.items()
                             if name in before)
            worst = max(flat.values(), key=lambda row: row["peak_mv"])
            lines.append("glitch %s: %d nets, worst %s %.2f mV flat (%.2f stitched); largest rises %s; largest "
                         "falls %s" % (corner, len(flat), worst["net"], worst["peak_mv"],
                                       before.get(worst["net"], {}).get("peak_mv", float("nan")),
                                       ", ".join("%s %+.2f mV (%s)" % (name, change, flat[name]["class"])
                                                 for change, name in changes[::-1][:5]),
                                       ", ".join("%s %+.2f mV" % (name, change) for change, name in changes[:3])))

    text = "\n".join(lines)
    print(text)
    with open(options.out, "w") as handle:
        handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
