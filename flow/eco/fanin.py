"""Lists the registers and ports in the fan-in of each named register's D pin in two netlists, and what differs."""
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


def fanin(netlist, path, register):
    cells, drivers = netlist
    matches = [name for name in cells if name.startswith(register + "$") or name == register]
    if len(matches) > 1:
        sys.exit(f"fanin: {register} matches {len(matches)} cells in {path}")
    if not matches:
        return None, set(), set()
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
    old_path, new_path = sys.argv[1:3]
    old_netlist = read_netlist(old_path)
    new_netlist = read_netlist(new_path)
    for register in sys.argv[3:]:
        old_name, old_sources, old_gates = fanin(old_netlist, old_path, register)
        new_name, new_sources, new_gates = fanin(new_netlist, new_path, register)
        if new_name is None:
            sys.exit(f"fanin: {register} is not in {new_path}")
        print(f"register             {register}")
        if old_name is None:
            print(f"old netlist          {old_path}: no such register")
        else:
            print(f"old netlist          {old_path}: {len(old_gates)} gates, {len(old_sources)} sources")
        print(f"new netlist          {new_path}: {len(new_gates)} gates, {len(new_sources)} sources")
        for source in sorted(new_sources - old_sources):
            print(f"added source         {source}")
        for source in sorted(old_sources - new_sources):
            print(f"removed source       {source}")
        if new_sources == old_sources:
            print("sources              unchanged")
        print()


main()
