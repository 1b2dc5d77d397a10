#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLAVOURS = ("L", "R", "SL")
CORNERS = ("SS", "TT", "FF")
STEP = 0.0005                          # V


class MarginError(Exception):
    pass


def corner_conditions(corner):
    path = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz" % corner)
    if not os.path.isfile(path):
        raise MarginError("missing Liberty " + path)
    head = gzip.open(path, "rt").read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise MarginError("no nom_voltage or nom_temperature in " + path)
    return float(voltage.group(1)), float(temperature.group(1)), path


def cell_name(flavour):
    return "INVx1_ASAP7_75t_" + flavour


def inverter_devices(flavour):
    """Transistor lines of the inverter from the kit's netlist, parasitics left out."""
    cell = cell_name(flavour)
    path = os.path.join(PDK_ROOT, "asap7/netlist/asap7sc7p5t_28_%s.sp" % flavour)
    if not os.path.isfile(path):
        raise MarginError("missing " + path)
    text = open(path).read()
    body = re.search(r"^\.subckt %s VSS VDD A Y\n(.*?)^\.ends" % cell, text, re.M | re.S | re.I)
    if not body:
        raise MarginError("no %s in %s" % (cell, path))
    devices = re.findall(r"^M\S+ \S+ \S+ (VSS|VDD) \S+ ([np]mos_\w+) (L=\S+) W=\S+ (nfin=\d+)", body.group(1), re.M)
    if sorted(device[1][0] for device in devices) != ["n", "p"]:
        raise MarginError("expected one nmos and one pmos in %s, found %r" % (cell, devices))
    return devices, path


# DC SWEEP
def sweep(corner, flavour, voltage, temperature, work):
    models = os.path.join(PDK_ROOT, "asap7/models/ngspice/7nm_%s.pm" % corner)
    osdi = os.path.join(PDK_ROOT, "asap7/models/osdi/bsimcmg.osdi")
    for path in (models, osdi):
        if not os.path.isfile(path):
            raise MarginError("missing " + path)
    devices, netlist = inverter_devices(flavour)
    name = "%s_%s" % (corner, flavour)
    lines = ["* %s transfer curve at %s" % (cell_name(flavour), corner), ".include %s" % models]

    # OSDI devices are instances of N-type elements, so the kit's M names are changed.
    # BSIM-CMG sizes a device by its fin count and takes no W.
    for index, (rail, model, length, fins) in enumerate(devices):
        lines.append("N%d y a %s %s %s %s %s" % (index, rail.lower(), rail.lower(), model, length, fins))
    lines += ["vdd vdd 0 %g" % voltage, "vss vss 0 0", "vin a 0 0",
              ".temp %g" % temperature, ".dc vin 0 %g %g" % (voltage, STEP),
              ".control", "run", "wrdata %s/%s.dat v(y)" % (work, name), "quit", ".endc", ".end"]
    deck = os.path.join(work, name + ".sp")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, ".spiceinit"), "w") as handle:
        handle.write("osdi %s\n" % osdi)
    result = subprocess.run(["ngspice", "-b", deck], cwd=work, capture_output=True, text=True, timeout=300)
    data = os.path.join(work, name + ".dat")
    if result.returncode != 0 or not os.path.isfile(data):
        raise MarginError("ngspice failed at %s (exit %d): %s" % (name, result.returncode,
                                                                 (result.stdout + result.stderr)[-2000:]))
    points = [tuple(map(float, line.split()[:2])) for line in open(data) if line.strip()]
    if len(points) < 100:
        raise MarginError("ngspice gave %d points at %s" % (len(points), name))
    return points, netlist, models


# UNITY GAIN POINTS
def margins(points, voltage):
    gains = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        gains.append(((x0 + x1) / 2, (y1 - y0) / (x1 - x0), (y0 + y1) / 2))
    steep = [index for index, (_, gain, _) in enumerate(gains) if gain <= -1]
    if not steep:
        raise MarginError("the inverter never reaches a gain of -1")
    first, last = steep[0], steep[-1]
    if points[0][1] < 0.95 * voltage or points[-1][1] > 0.05 * voltage:
        raise MarginError("the transfer curve does not swing rail to rail")

    def crossing(a, b):
        (xa, ga, ya), (xb, gb, yb) = gains[a], gains[b]
        share = (-1 - ga) / (gb - ga)
        return xa + share * (xb - xa), ya + share * (yb - ya)

    input_low, output_high = crossing(first - 1, first)
    input_high, output_low = crossing(last, last + 1)
    return {"vil": input_low, "vih": input_high, "voh": output_high, "vol": output_low}


def main():
    parser = argparse.ArgumentParser(description="DC noise margins of the kit's inverter at each corner.")
    parser.add_argument("--output", default=os.path.join(ROOT, "checks/noise_margin.json"))
    options = parser.parse_args()
    corners = {}
    netlists = {}
    with tempfile.TemporaryDirectory() as work:
        for corner in CORNERS:
            voltage, temperature, liberty = corner_conditions(corner)
            flavours = {}
            for flavour in FLAVOURS:
                points, netlist, models = sweep(corner, flavour, voltage, temperature, work)
                netlists[flavour] = os.path.relpath(netlist, PDK_ROOT)
                levels = margins(points, voltage)
                threshold = min(levels["vil"], voltage - levels["vih"])
                flavours[flavour] = {"vil": round(levels["vil"], 4), "vih": round(levels["vih"], 4),
                                     "vol": round(levels["vol"], 4), "voh": round(levels["voh"], 4),
                                     "margin_low": round(levels["vil"], 4),
                                     "margin_high": round(voltage - levels["vih"], 4),
                                     "threshold": round(threshold, 4)}
                print("%s %-2s %.2f V %5.0f C  VIL %.4f  VIH %.4f  threshold %.4f V (%.1f%% of the supply)"
                      % (corner, flavour, voltage, temperature, levels["vil"], levels["vih"], threshold,
                         100 * threshold / voltage))
            # Receivers of every flavour stand on the listed nets, so the lowest margin binds.
            lowest = min(FLAVOURS, key=lambda flavour: flavours[flavour]["threshold"])
            threshold = flavours[lowest]["threshold"]
            corners[corner] = {"vdd": voltage, "temperature": temperature, "threshold": threshold,
                               "threshold_share": round(threshold / voltage, 4), "binding": cell_name(lowest),
                               "flavours": flavours, "liberty": os.path.basename(liberty),
                               "models": os.path.basename(models)}
    document = {"generated": "by checks/noise_margin.py from DC sweeps of the kit's INVx1 in ngspice; do not edit",
                "cells": [cell_name(flavour) for flavour in FLAVOURS], "netlists": netlists, "step_v": STEP,
                "rule": "threshold = min(VIL, VDD - VIH) over the three flavours, VIL and VIH at the "
                        "unity-gain points of the transfer curve",
                "corners": corners}
    with open(options.output, "w") as handle:
        json.dump(document, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MarginError as error:
        print("noise_margin: %s" % error)
        sys.exit(2)
