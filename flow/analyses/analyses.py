#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import ir_drop  # noqa: E402

CORNERS = ("SS", "TT", "FF")
ANALYSES = ("clock", "crossings", "loop", "summary", "ir")
NEEDS = {"clock": CORNERS, "crossings": ("SS", "FF"), "loop": ("SS",)}
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] \
    + ["fakeram_256x64.lef"]
TOP_GROUPS = ("partition clk pins", "spine", "ungated", "source registers", "output registers", "hclk",
              "every clk sink")


class AnalysisError(Exception):
    pass


def need(path, what):
    if not path or not os.path.isfile(path):
        raise AnalysisError("missing %s %s" % (what, path))
    return os.path.abspath(path)


def run(command, log, environment=None, done="ANALYSES DONE", check=None, timeout=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=dict(os.environ, **(environment or {})), cwd=os.path.dirname(log),
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise AnalysisError("%s ran past %d s, see %s" % (os.path.basename(command[-1]), timeout, log))
    text = open(log).read()
    if check:
        check(text)
    if status != 0 or (done and done not in text):
        errors = re.findall(r"^(?:Error|\[ERROR).*", text, re.M)
        raise AnalysisError("%s ended with exit %d%s, see %s" % (os.path.basename(command[-1]), status,
                                                                 ": " + errors[0] if errors else "", log))
    return text, time.time() - started


def numbers(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise AnalysisError("no %s in the report" % what)
    return found


# PARASITICS
# The sign-off extracted its parasitics from the layout that its report names, or, before
# the report is written, from the copy in its layout folder.
def parasitics(signoff, level, layout):
    spefs = {}
    for corner in CORNERS:
        path = need(os.path.join(signoff, "parasitics", corner + ".spef"), "parasitics")
        with open(path) as handle:
            head = handle.read(2000)
        design = re.search(r'^\*DESIGN "(\S+)"', head, re.M)
        if not design or design.group(1) != level:
            raise AnalysisError("%s holds %s, not %s" % (path, design.group(1) if design else "no design", level))
        spefs[corner] = path
    report = os.path.join(signoff, "report.json")
    copy = os.path.join(signoff, "layout", "final.def")
    if os.path.isfile(report):
        try:
            ir_drop.check_layout(ir_drop.read_report(report), report, layout)
        except ir_drop.ReportError as error:
            raise AnalysisError(str(error))
    elif os.path.isfile(copy):
        def body(path):
            return [line for line in open(path) if not line.startswith("#")]
        if body(copy) != body(layout):
            raise AnalysisError("the parasitics in %s are of another layout than %s" % (signoff, layout))
    else:
        raise AnalysisError("%s has neither a report nor a layout copy to tie its parasitics to %s"
                            % (signoff, layout))
    return spefs


# FLAT TIMING
def flat_session(options, corner, work):
    lists = os.path.join(work, "lists", corner)
    os.makedirs(lists, exist_ok=True)
    environment = {"FLAT_MODE": "func", "FLAT_CORNER": corner, "FLAT_SDC": options.sdc,
                   "FLAT_TOP_NETLIST": options.top_netlist, "FLAT_PART_NETLIST": options.part_netlist,
                   "FLAT_TOP_SPEF": options.top_spefs[corner], "FLAT_PART_SPEF": options.part_spefs[corner],
                   "FLAT_ENGINE_SPEF": "",
                   "FLAT_CLOCKS": "propagated", "ANALYSES_LISTS": lists}
    log = os.path.join(work, "logs", "flat_%s.log" % corner)

    # Parasitics that name nets the netlist lacks belong to another layout.
    def fitting(text):
        missing = re.findall(r"^Warning.*\.spef.*not found\.$", text, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
        if missing or (partial and int(partial.group(1))):
            raise AnalysisError("%s: the parasitics do not fit the netlists (%s), see %s"
                                % (corner, missing[0] if missing else partial.group(0), log))

    text, seconds = run(["sta", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "flat.tcl")], log,
                        environment, check=fitting)
    return {"text": text, "lists": lists, "seconds": seconds, "log": log}


def clock_rows(text):
    rows = {}
    for group, sinks, low, mean, high in re.findall(r"^CLOCK \{(.+?)\} (\d+) (\S+) (\S+) (\S+)$", text, re.M):
        rows[group] = (int(sinks), float(low), float(mean), float(high))
    for group in TOP_GROUPS:
        if group not in rows:
            raise AnalysisError("no clock group %s" % group)
    return rows


def clock_report(options, sessions, layout):
    tables = {corner: clock_rows(sessions[corner]["text"]) for corner in CORNERS}
    gates = {corner: dict((name, float(value)) for name, value in
                          numbers(sessions[corner]["text"], r"^GATE (\S+) (\S+)$", "root gate arrival"))
             for corner in CORNERS}
    places = layout["places"]
    if sorted(name for name in places if name.startswith("u_gate_")) != sorted(
            name for name in gates["SS"] if name.startswith("u_gate_")) or len(gates["SS"]) != 6:
        raise AnalysisError("the root gates of the timing and the layout differ")

    order = list(TOP_GROUPS)
    order += sorted(group for group in tables["SS"] if group not in order)
    lines = ["Clock insertion in ps at the clock pins, flat over both levels with the sign-off parasitics,",
             "one corner a session. Each figure is the mean of the early and late rise arrival under the",
             "5% derates. Partition registers and SRAMs are counted from the partition's clk pin, taken",
             "at the input of its tree's root buffer; every other group from the clk or hclk port.",
             "",
             "top netlist   %s" % options.top_netlist,
             "part netlist  %s" % options.part_netlist,
             "parasitics    %s, %s" % (os.path.dirname(options.top_spefs["SS"]),
                                       os.path.dirname(options.part_spefs["SS"])),
             "",
             "%-30s %6s" % ("group", "sinks") + "".join("   %-17s %5s" % (corner + " min/mean/max", "skew")
                                                    for corner in CORNERS)]
    for group in order:
        cells = []
        for corner in CORNERS:
            if group not in tables[corner]:
                raise AnalysisError("clock group %s is missing at %s" % (group, corner))
            sinks, low, mean, high = tables[corner][group]
            cells.append("   %-17s %5.1f" % ("%.1f/%.1f/%.1f" % (low, mean, high), high - low))
        lines.append("%-30s %6d" % (group, tables["SS"][group][0]) + "".join(cells))
    lines += ["", "Root gates and the center buffer: place (center of the cell, um) and insertion from the",
              "clk port to the output pin (ps).", "",
              "%-22s %-20s %9s %9s %6s" % ("cell", "master", "x", "y", "orient") +
              "".join("%8s" % corner for corner in CORNERS)]
    for name in sorted(gates["SS"], key=lambda name: (not name.startswith("u_gate_"), name)):
        if name not in places:
            raise AnalysisError("no place for %s in the layout" % name)
        master, x, y, orient = places[name]
        lines.append("%-22s %-20s %9.3f %9.3f %6s" % (name, master, x, y, orient) +
                     "".join("%8.1f" % gates[corner][name] for corner in CORNERS))
    return "\n".join(lines) + "\n"


# CROSSINGS
def segments(text, check):
    rows = {}
    for name, found, bits, slack, start, end in re.findall(
            r"^SEGMENT \{(.+?)\} (setup|hold) (\d+) (\S+) (\S+) (\S+)$", text, re.M):
        if found == check:
            rows[name] = (int(bits), float(slack), start, end)
    if len(rows) != 15:
        raise AnalysisError("%d spine segments timed for %s, expected 15" % (len(rows), check))
    return rows


def crossing_report(options, sessions, layout):
    slacks = {(check, corner): segments(sessions[corner]["text"], check)
              for check in ("setup", "hold") for corner in ("SS", "FF")}
    setup = slacks["setup", "SS"]
    nets = layout["segment_nets"]
    wires = layout["wires"]
    owners = {}
    for name, members in nets.items():
        for net in members:
            owners.setdefault(net, set()).add(name)
    lines = ["Spine crossings, segment by segment, in the flat timing of both levels with the sign-off",
             "parasitics: worst setup and hold slack at SS and FF in ps, scan inputs left out. Nets are the",
             "top's nets on each endpoint's worst setup path at SS. Routed length is summed from the wires",
             "in the top's database, vias left out; 'shared' counts nets that other segments use too.",
             "",
             "%-30s %5s %9s %9s %9s %9s %6s %10s %10s  %s" % ("segment", "ends", "setup SS", "setup FF",
                                                               "hold SS", "hold FF", "nets", "own um",
                                                               "shared um", "layers (um)")]
    for name in setup:
        if any(name not in rows for rows in slacks.values()) or name not in nets:
            raise AnalysisError("segment %s is missing at one corner or in the net list" % name)
        own = shared = 0.0
        layers = {}
        for net in nets[name]:
            if not wires.get(net):
                raise AnalysisError("net %s of %s has no routed wire in the layout" % (net, name))
            length = sum(wires[net].values())
            if len(owners[net]) > 1:
                shared += length
            else:
                own += length
            for layer, value in wires[net].items():
                layers[layer] = layers.get(layer, 0.0) + value
        used = ", ".join("%s %.0f" % (layer, value) for layer, value in
                         sorted(layers.items(), key=lambda item: int(item[0][1:])) if value > 0)
        lines.append("%-30s %5d %9.1f %9.1f %9.1f %9.1f %6d %10.1f %10.1f  %s" % (
            name, setup[name][0], setup[name][1], slacks["setup", "FF"][name][1], slacks["hold", "SS"][name][1],
            slacks["hold", "FF"][name][1], len(nets[name]), own, shared, used))
    lines += ["", "Worst paths", ""]
    for name in setup:
        label = name
        for (check, corner), rows in slacks.items():
            row = rows[name]
            lines.append("%-30s %-8s %s -> %s" % (label, "%s %s" % (check, corner), row[2], row[3]))
            label = ""
    return "\n".join(lines) + "\n"


def net_lists(lists):
    path = need(os.path.join(lists, "crossing_nets.txt"), "net list")
    nets = {}
    for line in open(path):
        name, _, members = line.rstrip("\n").partition("\t")
        if not members.split():
            raise AnalysisError("segment %s has no nets" % name)
        nets[name] = members.split()
    return nets


# LAYOUT
def layout_session(options, odb, work, name, nets=None):
    environment = {"ANALYSES_ODB": need(odb, "database")}
    if nets:
        environment["ANALYSES_NETS"] = nets
    text, seconds = run([options.layout_tool, "-no_splash", "-threads", "1", "-exit",
                         os.path.join(HERE, "layout.tcl")], os.path.join(work, "logs", name + ".log"), environment)
    result = {"seconds": seconds}
    for key in ("DIE", "CORE"):
        result[key.lower()] = [float(value) for value in numbers(text, r"^%s (.+)$" % key, key)[0].split()]
    for key in ("COUNTS", "AREA"):
        words = numbers(text, r"^%s (.+)$" % key, key)[0].split()
        result[key.lower()] = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    result["places"] = {name: (master, float(x), float(y), orient) for name, master, x, y, orient in
                        re.findall(r"^PLACE (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)}
    result["wires"] = {}
    for line in re.findall(r"^WIRE (.+)$", text, re.M):
        words = line.split()
        result["wires"][words[0]] = {words[index]: float(words[index + 1]) for index in range(1, len(words), 2)}
    return result


# LOOP
def loop_report(options, sessions, picture):
    text = sessions["SS"]["text"]
    rows = re.findall(r"^LOOP (\S+) \{(.+?)\} (\S+) (\S+) (\S+)$", text, re.M)
    if len(rows) != 20:
        raise AnalysisError("%d loop rows, expected 5 for each of 4 placements" % len(rows))
    cells = open(need(os.path.join(sessions["SS"]["lists"], "loop_cells.txt"), "loop cell list")).read().split("\n")
    kinds = [line.split()[0] for line in cells if line.strip()]
    worst = min(rows, key=lambda row: float(row[2]))
    path = re.search(r"^Startpoint: .*?slack \((?:MET|VIOLATED)\)$", text[text.index("LOOP "):], re.M | re.S)
    if not path:
        raise AnalysisError("no worst loop path in the report")
    lines = ["Read-modify-write loop of the scatter (merge register and forward compare) at SS, in the",
             "flat timing of both levels with the sign-off parasitics. Setup slack in ps.", "",
             "%-10s %-42s %8s  %s" % ("placement", "paths", "slack", "worst start -> end")]
    for partition, name, slack, start, end in rows:
        lines.append("%-10s %-42s %8.1f  %s -> %s" % (partition, name, float(slack), start, end))
    lines += ["", "worst of the loop %.1f ps in %s (%s)" % (float(worst[2]), worst[0], worst[1]), "",
              "%s draws u_part0's layout with the loop's %d logic cells in green, its %d registers in "
              "yellow and the" % (os.path.basename(picture), kinds.count("logic"), kinds.count("register")),
              "warped-depth SRAMs u_depth_* in cyan (highlight groups 0, 1 and 2); the other SRAMs keep their "
              "plain colour.",
              "", path.group(0)]
    return "\n".join(lines) + "\n"


def loop_picture(options, sessions, work):
    png = os.path.join(work, "loop.png")
    if os.path.exists(png):
        os.remove(png)
    lefs = [os.path.join(KIT_LEF, name) for name in CELL_LEFS]
    environment = {"PICTURE_LEFS": " ".join(lefs), "PICTURE_DEF": need(options.part_def, "partition layout"),
                   "PICTURE_PNG": png, "LOOP_CELLS": os.path.join(sessions["SS"]["lists"], "loop_cells.txt"),
                   "QT_QPA_PLATFORM": "offscreen"}
    text, seconds = run(["openroad", "-gui", "-no_splash", "-threads", "1", os.path.join(HERE, "loop_picture.tcl")],
                        os.path.join(work, "logs", "loop_picture.log"), environment, timeout=600)
    if "Failed to write image" in text or not os.path.isfile(png) or not os.path.getsize(png):
        raise AnalysisError("no picture written, see %s" % os.path.join(work, "logs", "loop_picture.log"))
    return png


# SUMMARY
def summary_report(options, work):
    levels = (("rpe_part", "floorplan", options.part_floorplan), ("rpe_part", "final", options.part_odb),
              ("rpe_top", "floorplan", options.top_floorplan), ("rpe_top", "final", options.top_odb))
    results = {}
    for level, stage, odb in levels:
        results[level, stage] = layout_session(options, odb, work, "%s_%s" % (level, stage))
    lines = ["Cells and outline from each level's floorplan and final database. Standard cells leave out",
             "fill, decap, tap and end cells; utilization counts standard cells and macros (SRAMs in the",
             "partition, partitions at the top) over the core, as the flow does.", "",
             "%-9s %-10s %-16s %-16s %7s %7s %7s %11s %11s %9s" %
             ("level", "stage", "die (um)", "core (um)", "cells", "placed", "SLVT", "cell um2", "macro um2",
              "util")]
    for (level, stage), result in results.items():
        die, core, counts, area = result["die"], result["core"], result["counts"], result["area"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        if not counts["cells"] or core_area <= 0:
            raise AnalysisError("%s %s: no cells or no core" % (level, stage))
        lines.append("%-9s %-10s %-16s %-16s %7d %7d %6.1f%% %11.1f %11.1f %8.1f%%" % (
            level, stage, "%.2f x %.2f" % (die[2] - die[0], die[3] - die[1]),
            "%.2f x %.2f" % (core[2] - core[0], core[3] - core[1]), counts["cells"], counts["placed"],
            100 * counts["SLVT"] / counts["cells"], area["cells"], area["macros"],
            100 * (area["cells"] + area["macros"]) / core_area))
    part, top = results["rpe_part", "final"]["counts"], results["rpe_top", "final"]["counts"]
    if part["placed"] != part["cells"] or top["placed"] != top["cells"]:
        raise AnalysisError("the final databases hold unplaced cells")
    core = results["rpe_top", "final"]["core"]
    top_area = results["rpe_top", "final"]["area"]
    outside = (core[2] - core[0]) * (core[3] - core[1]) - top_area["macros"]
    lines += ["", "top cells over the core outside the partitions  %.1f%%" % (100 * top_area["cells"] / outside),
              "", "engine, 4 x %d + %d placed cells            %d" % (part["placed"], top["placed"],
                                                                      4 * part["placed"] + top["placed"]),
              "engine SLVT share                              %.1f%%" %
              (100 * (4 * part["SLVT"] + top["SLVT"]) / (4 * part["cells"] + top["cells"]))]

    # Channels, as the floorplan check measures them
    check = subprocess.run([sys.executable, os.path.join(ROOT, "checks/floorplan_check.py"), "top", options.top_def,
                            "--lef", need(options.part_lef, "partition abstract")],
                           capture_output=True, text=True)
    with open(os.path.join(work, "logs", "floorplan_check.log"), "w") as handle:
        handle.write(check.stdout + check.stderr)
    channels = re.findall(r"^channel (.+): (-?[\d.]+) um$", check.stdout, re.M)
    if len(channels) != 6:
        raise AnalysisError("the floorplan check gave %d channel widths, see %s" %
                            (len(channels), os.path.join(work, "logs", "floorplan_check.log")))
    verdict = re.search(r"^floorplan check .*: (PASS|FAIL.*)$", check.stdout, re.M)
    lines += ["", "Channels at the top (checks/floorplan_check.py on %s, verdict %s)" %
              (options.top_def, verdict.group(1) if verdict else "missing")]
    lines += ["  %-30s %6.2f um" % (where, float(width)) for where, width in channels]
    return "\n".join(lines) + "\n"


# ALL
def main():
    parser = argparse.ArgumentParser(description="Analyses of the routed design at both levels.")
    parser.add_argument("--top-final", default=os.path.join(ROOT, "build/rpe_top/final"),
                        help="folder with rpe_top.def, .v and .odb")
    parser.add_argument("--part-final", default=os.path.join(ROOT, "build/rpe_part/final"),
                        help="folder with rpe_part.def, .v and .odb")
    parser.add_argument("--top-netlist", help="default: rpe_top.v in --top-final")
    parser.add_argument("--top-floorplan", default=os.path.join(ROOT, "build/rpe_top/floorplan.odb"))
    parser.add_argument("--part-floorplan", default=os.path.join(ROOT, "build/rpe_part/floorplan.odb"))
    parser.add_argument("--part-lef", default=os.path.join(ROOT, "build/rpe_part/views/rpe_part.lef"))
    parser.add_argument("--top-signoff", default=os.path.join(ROOT, "build/signoff/rpe_top"),
                        help="sign-off folder with parasitics/{SS,TT,FF}.spef and report.json")
    parser.add_argument("--part-signoff", default=os.path.join(ROOT, "build/signoff/rpe_part"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/rpe_top.func.sdc"))
    parser.add_argument("--layout-tool", default=os.environ.get("PNR_EXE"),
                        help="the program that reads the layout databases")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/analyses"))
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions side by side, one thread each")
    parser.add_argument("--only", default=",".join(ANALYSES), help="some of " + ",".join(ANALYSES))
    options = parser.parse_args()
    chosen = [name for name in options.only.split(",") if name]
    if not chosen or set(chosen) - set(ANALYSES):
        parser.error("--only takes " + ",".join(ANALYSES))
    if not 1 <= options.jobs <= 4:
        parser.error("--jobs takes 1 to 4")
    work = os.path.abspath(options.out)
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    options.top_def = os.path.join(options.top_final, "rpe_top.def")
    options.top_odb = os.path.join(options.top_final, "rpe_top.odb")
    options.top_netlist = os.path.abspath(options.top_netlist or os.path.join(options.top_final, "rpe_top.v"))
    options.part_def = os.path.join(options.part_final, "rpe_part.def")
    options.part_odb = os.path.join(options.part_final, "rpe_part.odb")
    options.part_netlist = os.path.abspath(os.path.join(options.part_final, "rpe_part.v"))

    failed = []
    sessions = {}
    layout = None
    corners = sorted({corner for name in chosen for corner in NEEDS.get(name, ())}, key=CORNERS.index)
    if corners:
        try:
            for path, what in ((options.top_def, "top layout"), (options.part_def, "partition layout"),
                               (options.top_netlist, "top netlist"), (options.part_netlist, "partition netlist"),
                               (options.sdc, "constraints")):
                need(path, what)
            options.top_spefs = parasitics(options.top_signoff, "rpe_top", options.top_def)
            options.part_spefs = parasitics(options.part_signoff, "rpe_part", options.part_def)
            with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
                jobs = {corner: pool.submit(flat_session, options, corner, work) for corner in corners}
                sessions = {corner: job.result() for corner, job in jobs.items()}
            for corner in corners:
                print("flat timing at %s: %.0f s" % (corner, sessions[corner]["seconds"]))
            if "clock" in chosen or "crossings" in chosen:
                nets = os.path.join(sessions["SS"]["lists"], "crossing_nets.txt") if "SS" in sessions else None
                layout = layout_session(options, options.top_odb, work, "rpe_top_wires", nets)
                if nets:
                    layout["segment_nets"] = net_lists(sessions["SS"]["lists"])
        except AnalysisError as error:
            failed += [(name, str(error)) for name in chosen if name in NEEDS]

    reports = {"clock": lambda: clock_report(options, sessions, layout),
               "crossings": lambda: crossing_report(options, sessions, layout),
               "loop": lambda: loop_report(options, sessions, loop_picture(options, sessions, work)),
               "summary": lambda: summary_report(options, work),
               "ir": lambda: ir_drop.table(
                   ir_drop.read_level(os.path.join(options.part_signoff, "report.json"), options.part_def),
                   ir_drop.read_level(os.path.join(options.top_signoff, "report.json"), options.top_def))}
    for name in chosen:
        if name in dict(failed):
            continue
        try:
            text = reports[name]()
        except (AnalysisError, ir_drop.ReportError) as error:
            failed.append((name, str(error)))
            continue
        with open(os.path.join(work, name + ".txt"), "w") as handle:
            handle.write(text)
        print("%-10s %s" % (name, os.path.join(work, name + ".txt")))
    for name, error in failed:
        print("%-10s FAILED: %s" % (name, error))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
