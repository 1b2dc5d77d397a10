#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF = os.path.join(FLOW_HOME, "platforms/asap7/lef")

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
ASPECT = 2.5
ASPECT_TOLERANCE = 0.1
HALO = 2.0                # um around every SRAM
SRAM = "fakeram_256x64"
PART_LAYER = "M5"
TOP_LAYER = "M7"
PART_CHAINS = 4
TOP_CHAINS = 20
CHANNEL = 12.0            # um, widest plain channel at the top
TOP_ORIENT = {"u_part0": "N", "u_part1": "FN", "u_part2": "FS", "u_part3": "S"}
TOP_EDGES = {"src_": "north", "out_": "south", "ahb_": "west", "scan_": "east"}
EPSILON = 0.0015


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": ""}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None
    if not macros:
        raise CheckError("no MACRO in the LEF files")
    return macros


# DEF
def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("DEF has no %s section" % section)
    body = match.group(1)
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale,
                     (y + count_y * max(step_y, 1)) / scale))
    design["rows"] = rows

    components = {}
    pattern = re.compile(r"^- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for item in statements(text, "COMPONENTS"):
        match = pattern.match(item)
        if not match:
            if "UNPLACED" in item:
                raise CheckError("unplaced component: " + item.split()[1])
            raise CheckError("unparsed component: " + item[:80])
        name, master, extra, _, x, y, orient = match.groups()
        components[name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                            "orient": orient, "repair": "SOURCE TIMING" in extra, "spare": name.startswith("spare")}
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        layer = re.search(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not layer or not place:
            raise CheckError("pin without a placed shape: " + name)
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(2)), int(place.group(3))
        if place.group(4) not in ("N", "S", "FN", "FS"):
            raise CheckError("pin %s in orientation %s" % (name, place.group(4)))
        xs = sorted(px + value * (-1 if place.group(4) in ("S", "FN") else 1) for value in (x0, x1))
        ys = sorted(py + value * (-1 if place.group(4) in ("S", "FS") else 1) for value in (y0, y1))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layer": layer.group(1),
                      "box": (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)}
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        words = item.split()
        name = words[1]
        body = item.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
        nets[name + " layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    design["nets"] = nets
    return design


def box_of(component, lef):
    master = lef.get(component["master"])
    if not master or not master["size"]:
        raise CheckError("no LEF size for " + component["master"])
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def bound(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError("unknown layer " + name)
    return int(match.group(1))


# SCAN CHAINS
def follow_chains(design, lef, chains, partition_master=None):
    components = design["components"]
    loads = {}
    for net, connections in design["nets"].items():
        if net.endswith(" layers"):
            continue
        for inst, pin in connections:
            master = components.get(inst, {}).get("master", "")
            driven = pin.startswith("scan_in") if inst == "PIN" else \
                pin in ("QN", "Q", "Y") or (master == partition_master and pin.startswith("scan_out"))
            if not driven:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        if not net.endswith(" layers"):
            for connection in connections:
                net_of[connection] = net

    # next_stops NET gives the scan inputs that NET reaches through buffers and inverters.
    def next_stops(net, inverted, seen):
        stops = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("PIN", pin, inverted))
                continue
            master = components[inst]["master"]
            if master.startswith("SDF") and pin == "SI":
                stops.append((inst, "SI", inverted))
            elif master == partition_master and pin.startswith("scan_in"):
                stops.append((inst, pin, inverted))
            elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A" and inst not in seen:
                # Repair may also use the clock inverters on data nets.
                seen.add(inst)
                output = net_of.get((inst, "Y"))
                if output:
                    stops += next_stops(output, inverted ^ master.startswith(("INV", "CKINV")), seen)
        return stops

    # Spare flops stay off the chains until an ECO uses them.
    results = []
    scan_flops = {name for name, item in components.items()
                  if item["master"].startswith("SDF") and not name.startswith("spare")}
    on_chain = set()
    for chain in range(chains):
        start = "scan_in[%d]" % chain
        net = net_of.get(("PIN", start))
        if net is None:
            raise CheckError("no net on " + start)
        flops, crossings, inversions, visited = 0, 0, 0, set()
        while True:
            stops = next_stops(net, False, set())
            if len(stops) != 1:
                raise CheckError("chain %d: %d scan loads after %d flops on net %s" % (chain, len(stops), flops, net))
            inst, pin, inverted = stops[0]
            inversions += inverted
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain:
                    raise CheckError("chain %d ends on %s" % (chain, pin))
                break
            if inst in visited:
                raise CheckError("chain %d loops at %s" % (chain, inst))
            visited.add(inst)
            if pin == "SI":
                if "meta_q" in inst:
                    raise CheckError("chain %d runs through synchronizer first stage %s" % (chain, inst))
                flops += 1
                inversions += 1
                on_chain.add(inst)
                net = net_of.get((inst, "QN"))
            else:
                crossings += 1
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
            if net is None:
                raise CheckError("chain %d stops at %s" % (chain, inst))
        results.append((chain, flops, crossings, inversions))
    left = scan_flops - on_chain
    if left:
        raise CheckError("%d scan flops on no chain, for example %s" % (len(left), sorted(left)[0]))
    spares = [name for name, item in components.items() if item["master"].startswith("SDF") and item["spare"]]
    print("%d spare flops left off the chains" % len(spares))
    return results


# PARTITION
def check_partition(design, lef, config, failures):
    components = design["components"]
    die = design["die"]
    macros = {name: item for name, item in components.items() if item["master"] == SRAM}
    macro_boxes = {name: box_of(item, lef) for name, item in macros.items()}
    cells = [item for item in components.values()
             if item["master"] != SRAM and not lef[item["master"]]["class"].startswith(("CORE WELLTAP", "ENDCAP", "CORE SPACER"))]
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    core = bound(design["rows"] + list(macro_boxes.values()))

    # Utilization and outline
    # Cells that placement added for timing and the spare cells are left out, so that the
    # figure is the starting utilization of the synthesized netlist whatever stage the DEF
    # comes from.
    cell_area = sum(area(box_of(item, lef)) for item in cells if not item["repair"] and not item["spare"])
    added_area = sum(area(box_of(item, lef)) for item in cells if item["repair"] or item["spare"])
    spare_area = sum(area(box_of(item, lef)) for item in cells if item["spare"])
    macro_area = sum(area(box) for box in macro_boxes.values())
    utilization = (cell_area + macro_area) / area(core)
    print("starting utilization %.3f (cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um)" %
          (utilization, cell_area, macro_area, core[2] - core[0], core[3] - core[1]))
    print("utilization with %.1f um2 added in placement (%.1f um2 of spare cells) %.3f" %
          (added_area, spare_area, (cell_area + added_area + macro_area) / area(core)))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.3f outside %.2f +- %.2f" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    print("outline %.2f x %.2f um, aspect 1:%.2f" % (die[2] - die[0], die[3] - die[1], aspect))
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append("aspect 1:%.2f outside 1:%.1f +- %.1f" % (aspect, ASPECT, ASPECT_TOLERANCE))
    if float(config.get("START_UTILIZATION", "nan")) != UTILIZATION:
        failures.append("START_UTILIZATION is %s" % config.get("START_UTILIZATION"))

    # SRAM columns
    if len(macros) != 8:
        failures.append("%d SRAMs, expected 8" % len(macros))
    for name, item in sorted(macros.items()):
        if item["orient"] != "FN":
            failures.append("SRAM %s in %s, expected FN (MY)" % (name, item["orient"]))
    columns = sorted({round(box[0], 3) for box in macro_boxes.values()})
    if len(columns) != 2:
        failures.append("SRAMs stand in %d columns, expected 2" % len(columns))
    else:
        for column, pattern in zip(columns, ("u_depth_*", "u_color*")):
            names = sorted(name for name, box in macro_boxes.items() if round(box[0], 3) == column)
            wrong = [name for name in names if not fnmatch.fnmatch(name, pattern)]
            if len(names) != 4 or wrong:
                failures.append("column at x %.3f holds %s, expected four %s" % (column, names, pattern))
        print("SRAM columns at x %s" % ", ".join("%.3f" % value for value in columns))

    # Keep-outs
    # No row may reach into a halo. Cells are held to the halo only once they stand on rows,
    # because global placement leaves them anywhere before legalization.
    row_heights = {round(row[1], 3) for row in design["rows"]}
    legal = all(round(item["y"], 3) in row_heights for item in cells)
    for name, box in macro_boxes.items():
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        rows = [row for row in design["rows"] if overlap(halo, row)]
        if rows:
            failures.append("%d rows within %.1f um of %s, for example at (%.3f, %.3f)" %
                            (len(rows), HALO, name, rows[0][0], rows[0][1]))
        if legal:
            inside = [other for other, item in components.items()
                      if item["master"] != SRAM and overlap(halo, box_of(item, lef))]
            if inside:
                failures.append("%d cells within %.1f um of %s, for example %s" % (len(inside), HALO, name, inside[0]))
    print("keep-outs of %.1f um checked against rows%s" % (HALO, " and cells" if legal else ", cells not yet legalized"))
    halo_setting = config.get("MACRO_PLACE_HALO", "").split()
    if len(halo_setting) != 2 or min(float(value) for value in halo_setting) < HALO:
        failures.append("MACRO_PLACE_HALO is '%s'" % config.get("MACRO_PLACE_HALO"))

    # Pins
    low = die[1] + (die[3] - die[1]) / 3
    high = die[3] - (die[3] - die[1]) / 3
    signal = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        box = pin["box"]
        if pin["layer"] != "M4":
            failures.append("pin %s on %s" % (name, pin["layer"]))
        if abs(box[2] - die[2]) > EPSILON or box[1] < low - EPSILON or box[3] > high + EPSILON:
            failures.append("pin %s at (%.3f, %.3f) is not in the middle third of the east edge" % (name, box[0], box[1]))
    print("%d signal pins checked" % signal)

    check_layers(design, config, PART_LAYER, failures)
    if int(config.get("SCAN_CHAINS", "0")) != PART_CHAINS:
        failures.append("SCAN_CHAINS is %s" % config.get("SCAN_CHAINS"))
    report_chains(follow_chains(design, lef, PART_CHAINS), PART_CHAINS, failures)


def check_layers(design, config, limit, failures):
    if config.get("MAX_ROUTING_LAYER") != limit:
        failures.append("MAX_ROUTING_LAYER is %s, expected %s" % (config.get("MAX_ROUTING_LAYER"), limit))
    used = set()
    for name, value in design["nets"].items():
        if name.endswith(" layers"):
            used |= value
    above = sorted(layer for layer in used if layer_number(layer) > layer_number(limit))
    if above:
        failures.append("signal routing on %s above %s" % (above, limit))
    print("routing layers in the DEF: %s" % (sorted(used, key=layer_number) or "none, not routed"))


def report_chains(results, expected, failures):
    if len(results) != expected:
        failures.append("%d chains, expected %d" % (len(results), expected))
    for chain, flops, crossings, inversions in results:
        print("chain %d: %d flops, %d partition crossings, %d inversions" % (chain, flops, crossings, inversions))
        if flops == 0 and crossings == 0:
            failures.append("chain %d is empty" % chain)


# TOP
def check_top(design, lef, config, failures):
    components = design["components"]
    die = design["die"]
    parts = {name: item for name, item in components.items() if item["master"] == "rpe_part"}
    if sorted(parts) != sorted(TOP_ORIENT):
        raise CheckError("partitions found: %s" % sorted(parts))
    boxes = {name: box_of(item, lef) for name, item in parts.items()}
    for name, orient in TOP_ORIENT.items():
        if parts[name]["orient"] != orient:
            failures.append("%s in %s, expected %s" % (name, parts[name]["orient"], orient))

    # Plain channels: to the west and east die edges and between the north and south pairs
    gaps = {
        "west of u_part0": boxes["u_part0"][0] - die[0],
        "west of u_part2": boxes["u_part2"][0] - die[0],
        "east of u_part1": die[2] - boxes["u_part1"][2],
        "east of u_part3": die[2] - boxes["u_part3"][2],
        "between u_part0 and u_part2": boxes["u_part0"][1] - boxes["u_part2"][3],
        "between u_part1 and u_part3": boxes["u_part1"][1] - boxes["u_part3"][3],
    }
    for where, gap in gaps.items():
        print("channel %s: %.2f um" % (where, gap))
        if gap < -EPSILON or gap > CHANNEL + EPSILON:
            failures.append("channel %s is %.2f um" % (where, gap))

    # Pin sides
    for name, pin in sorted(design["pins"].items()):
        edge = next((side for prefix, side in TOP_EDGES.items() if name.startswith(prefix)), None)
        if edge is None or pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        distance = {"west": box[0] - die[0], "east": die[2] - box[2],
                    "south": box[1] - die[1], "north": die[3] - box[3]}[edge]
        if abs(distance) > EPSILON:
            failures.append("pin %s is not on the %s edge" % (name, edge))

    check_layers(design, config, TOP_LAYER, failures)
    report_chains(follow_chains(design, lef, TOP_CHAINS, "rpe_part"), TOP_CHAINS, failures)


def run(level, def_path, lef_paths, config_path, failures=None):
    failures = [] if failures is None else failures
    try:
        for path in [def_path, config_path] + lef_paths:
            if not os.path.isfile(path):
                raise CheckError("missing " + path)
        lef = read_lef(lef_paths)
        design = read_def(def_path)
        config = read_config(config_path)
        missing = {item["master"] for item in design["components"].values()} - set(lef)
        if missing:
            raise CheckError("no LEF for %s" % sorted(missing)[:5])
        (check_partition if level == "part" else check_top)(design, lef, config, failures)
    except CheckError as error:
        failures.append("cannot check: %s" % error)
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check %s: %s" % (def_path, "PASS" if not failures else "FAIL (%d)" % len(failures)))
    return 0 if not failures else 1


# SELF-TEST
def self_test(def_path, lef_paths, config_path, work):
    os.makedirs(work, exist_ok=True)
    text = open(def_path).read()
    sram = re.search(r"^    - (u_depth_\S+) %s \+ FIXED \( -?\d+ -?\d+ \) FN ;$" % SRAM, text, re.M)
    pin = re.search(r"^    - (rt_valid) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$", text, re.M | re.S)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
    flop = re.search(r"^    - (\S+) (SDFHx1_ASAP7_75t_\w+) \+ PLACED (\( -?\d+ -?\d+ \) \S+) ;$", text, re.M)
    if not (sram and pin and die and flop):
        print("self-test: the DEF lacks a feature to change")
        return 1
    pad = "".join("    - extra_%d DFFHQNx3_ASAP7_75t_R + PLACED %s ;\n" % (index, flop.group(3)) for index in range(3000))
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    # Each copy must add a failure of its own kind to those of the original DEF.
    mutants = {
        "rotated_sram": (text.replace(sram.group(0), sram.group(0).replace(") FN ;", ") N ;")), "expected FN"),
        "north_pin": (text[:pin.start(2)] + "%d %s" % (int(pin.group(2)) // 2, die.group(2)) + text[pin.end(3):],
                      "pin rt_valid"),
        "full_core": (text.replace("COMPONENTS %d ;" % count, "COMPONENTS %d ;\n%s" % (count + 3000, pad.rstrip("\n")), 1),
                      "utilization"),
        "broken_chain": (text.replace(" ( %s SI )" % flop.group(1), ""), "chain"),
    }
    baseline = quiet_run(def_path, lef_paths, config_path)
    status = 0
    for name, (mutant, expected) in mutants.items():
        path = os.path.join(work, name + ".def")
        with open(path, "w") as handle:
            handle.write(mutant)
        found = [failure for failure in quiet_run(path, lef_paths, config_path)
                 if failure not in baseline and expected in failure]
        print("self-test %s: %s" % (name, found[0] if found else "NOT DETECTED"))
        status |= not found
    found = quiet_run(os.path.join(work, "missing.def"), lef_paths, config_path)
    print("self-test missing_def: %s" % (found[0] if found else "NOT DETECTED"))
    status |= not found
    print("self-test: %s" % ("FAIL" if status else "PASS"))
    return status


def quiet_run(def_path, lef_paths, config_path):
    failures = []
    saved = sys.stdout
    with open(os.devnull, "w") as sys.stdout:
        run("part", def_path, lef_paths, config_path, failures)
    sys.stdout = saved
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the partition's")
    parser.add_argument("--config")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    design_name = "rpe_part" if args.level == "part" else "rpe_top"
    def_file = args.def_file or os.path.join(ROOT, "build", design_name, "place.def")
    config = args.config or os.path.join(ROOT, "flow", design_name, "config.mk")
    lefs = sorted(glob.glob(os.path.join(KIT_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(KIT_LEF, SRAM + ".lef")] + args.lef
    if args.self_test:
        return self_test(def_file, lefs, config, os.path.join(ROOT, "build", "checks", "floorplan"))
    return run(args.level, def_file, lefs, config)


if __name__ == "__main__":
    sys.exit(main())
