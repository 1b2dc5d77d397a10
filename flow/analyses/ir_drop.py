#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIMIT = 2.5               # % of the supply, both levels together
RAILS = ("VDD", "VSS")


class ReportError(Exception):
    pass


def layout_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_layout(data, report, layout):
    """The report must be of this layout, or its figures belong to another build."""
    if not os.path.isfile(layout):
        raise ReportError("missing layout " + layout)
    recorded = {path: value for path, value in data.get("inputs", {}).items() if path.endswith(".def")}
    if layout_hash(layout) not in recorded.values():
        raise ReportError("%s is of another layout: %s differs from the %s that it read"
                          % (report, layout, ", ".join(sorted(recorded)) or "no DEF"))


def read_report(report):
    if not os.path.isfile(report):
        raise ReportError("missing sign-off report " + report)
    try:
        return json.load(open(report))
    except ValueError as error:
        raise ReportError("%s: %s" % (report, error))


def read_level(report, layout=None):
    """Drop per rail from a sign-off report, as {rail: (percent, millivolts, limit, where)}."""
    data = read_report(report)
    try:
        check = data["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
        worst = check["figures"]["ir_drop_pct"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError("%s: no ir check with items and figures (%s)" % (report, error))
    if check.get("status") not in ("pass", "fail"):
        raise ReportError("%s: the ir check did not run (status %s)" % (report, check.get("status")))

    if layout:
        check_layout(data, report, layout)

    # A level that holds macros must count their power, or its drop leaves their current out.
    try:
        macro_area = data["figures"]["macro_area_um2"]
        macro_power = data["figures"]["macro_power_mw"]
        power = data["figures"]["power_mw"]
    except KeyError as error:
        raise ReportError("%s: no figure %s" % (report, error))
    if macro_area > 0 and macro_power <= 0:
        raise ReportError("%s: the drop leaves out the macros, whose power is %.1f mW for %.0f um2 of them"
                          % (report, macro_power, macro_area))

    rails = {}
    for rail in RAILS:
        item = items.get("drop/" + rail)
        if item is None:
            raise ReportError("%s: no drop/%s item" % (report, rail))
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item.get("text", ""))
        if not match:
            raise ReportError("%s: cannot read drop/%s: %r" % (report, rail, item.get("text")))
        percent, limit, millivolts, where = match.groups()
        rails[rail] = (float(percent), float(millivolts), float(limit), where)
    rails["power"] = (power, macro_power)
    if abs(max(rails[rail][0] for rail in RAILS) - worst) > 1e-3:
        raise ReportError("%s: the rails' worst drop differs from ir_drop_pct %.5f" % (report, worst))
    return rails


def table(part, top):
    lines = ["Static IR drop per rail, from the sign-off reports; the sum is held to %.1f%%." % LIMIT,
             "The two worst points need not lie above each other, so the sum bounds the drop.",
             "",
             "%-5s %24s %24s %10s %10s" % ("rail", "partition (% / mV)", "top (% / mV)", "sum (%)", "margin (%)")]
    for rail in RAILS:
        part_pct, part_mv, part_limit, _ = part[rail]
        top_pct, top_mv, top_limit, _ = top[rail]
        total = part_pct + top_pct
        lines.append("%-5s %15.3f / %5.2f %15.3f / %5.2f %10.3f %10.3f" %
                     (rail, part_pct, part_mv, top_pct, top_mv, total, LIMIT - total))
    lines.append("")
    for level, rails in (("partition", part), ("top", top)):
        lines.append("%-9s power %.2f mW, of which macros %.2f mW" % ((level,) + rails["power"]))
        for rail in RAILS:
            percent, _, limit, where = rails[rail]
            lines.append("%-9s %s worst at %s, own limit %.1f%%" % (level, rail, where, limit))
    verdict = all(part[rail][0] + top[rail][0] <= LIMIT for rail in RAILS)
    lines.append("")
    lines.append("sum of both levels %s the %.1f%% limit on every rail" % ("within" if verdict else "OVER", LIMIT))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels from their sign-off reports.")
    parser.add_argument("--part", default=os.path.join(ROOT, "build/signoff/rpe_part/report.json"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/rpe_top/report.json"))
    parser.add_argument("--part-def", help="the partition layout that the report must be of")
    parser.add_argument("--top-def", help="the top layout that the report must be of")
    options = parser.parse_args()
    try:
        text = table(read_level(options.part, options.part_def), read_level(options.top, options.top_def))
    except ReportError as error:
        print("ir_drop: %s" % error)
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
