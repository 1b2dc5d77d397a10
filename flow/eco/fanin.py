"""Lists the registers and ports in the fan-in of one register's D pin in two netlists, and what differs."""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name.lstrip("\\")] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name.lstrip("\\")
    return cells, drivers


def sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def fanin(path, register):
    cells, drivers = read_netlist(path)
    matches = [name for name in cells if name.startswith(register + "$") or name == register]
    if len(matches) != 1:
        sys.exit(f"fanin: {register} matches {len(matches)} cells in {path}")
    name = matches[0]
    sources = set()
    gates = set()
    pending = [cells[name][1]["D"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            sources.add(f"port {net}")
            continue
        cell, pins = cells[driver]
        if sequential(cell):
            sources.add(f"register {driver.split('$')[0]}")
            continue
        gates.add(driver)
        pending += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return name, sources, gates


def main():
    old_path, new_path, register = sys.argv[1:4]
    old_name, old_sources, old_gates = fanin(old_path, register)
    new_name, new_sources, new_gates = fanin(new_path, register)
    print(f"register             {register}")
    print(f"old netlist          {old_path}: {len(old_gates)} gates, {len(old_sources)} sources")
    print(f"new netlist          {new_path}: {len(new_gates)} gates, {len(new_sources)} sources")
    print()
    for source in sorted(new_sources - old_sources):
        print(f"added source         {source}")
    for source in sorted(old_sources - new_sources):
        print(f"removed source       {source}")
    if new_sources == old_sources:
        print("sources              unchanged")


main()
