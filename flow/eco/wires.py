"""Writes the routed wiring of the touched nets as Tcl data, one path to a line, for the session that puts it into the patched database."""
import re
import sys

STATEMENT = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (.*)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")


def nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    found = {}
    for match in re.finditer(r"(?ms)^    - (\S+) .*?;$", text[start:end]):
        found[match.group(1)] = match.group(0)
    return found


def paths(entry):
    """Each wiring statement as layer, points and what ends it (a via or a patch)."""
    body = entry.split("+ ROUTED", 1)
    if len(body) != 2:
        return None
    result = []
    for line in ("+ ROUTED" + body[1]).rstrip(";").split("\n"):
        line = line.strip()
        if not line or line.startswith("+ USE"):
            continue
        match = STATEMENT.fullmatch(line.rstrip(" ;"))
        if not match:
            sys.exit(f"wires: cannot read '{line}'")
        layer, rest = match.groups()
        points = []
        x = y = None
        for px, py, ext in POINT.findall(rest.split("RECT")[0]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y, ext))
        tail = POINT.sub("", rest.split("RECT")[0]).strip()
        rect = None
        if "RECT" in rest:
            rect = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT")[1])]
            if len(rect) != 4:
                sys.exit(f"wires: cannot read the patch in '{line}'")
        if not points or (tail and len(tail.split()) != 1):
            sys.exit(f"wires: cannot read '{line}'")
        result.append((layer, points, tail or None, rect))
    return result


def main():
    routed_path, touched_path = sys.argv[1:3]
    routed = nets(open(routed_path).read())
    for name in open(touched_path).read().split():
        if name not in routed:
            sys.exit(f"wires: {name} is not in {routed_path}")
        # A net that the patch left with its driver alone has nothing to route.
        if len(re.findall(r"\( \S+ \S+ \)", routed[name].split("+")[0])) < 2:
            continue
        wiring = paths(routed[name])
        if not wiring:
            sys.exit(f"wires: {name} was not routed")
        for layer, points, via, rect in wiring:
            coordinates = " ".join(f"{{{x} {y}{' ' + ext if ext else ''}}}" for x, y, ext in points)
            end = f"via {via}" if via else (f"rect {{{' '.join(map(str, rect))}}}" if rect else "none")
            print(f"{{{name}}} {layer} {{{coordinates}}} {end}")


main()
