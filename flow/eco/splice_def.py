"""Puts the routed wiring of the touched nets into the patched DEF, in place of their unrouted entries, as the DEF that the patched database must write."""
import re
import sys


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = {}
    for match in re.finditer(r"(?ms)^    - (\S+) .*?;$", text[start:end]):
        nets[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return nets


def pin_count(entry):
    return len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))


def vias(text):
    match = re.search(r"(?ms)^VIAS .*?^END VIAS", text)
    return match.group(0) if match else ""


def main():
    patched_path, routed_path, touched_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    touched = open(touched_path).read().split()

    # The routed DEF may only use vias that the patched DEF defines.
    if vias(patched) != vias(routed):
        sys.exit("splice: the routing session defined vias of its own")

    patched_nets = sections(patched)
    routed_nets = sections(routed)
    pieces = []
    position = 0
    for name in sorted(touched, key=lambda net: patched_nets[net][0]):
        start, end, entry = patched_nets[name]
        if "+ ROUTED" in entry:
            sys.exit(f"splice: {name} still has wiring in the patched DEF")
        new_entry = routed_nets[name][2]
        if "+ ROUTED" not in new_entry and pin_count(entry) > 1:
            sys.exit(f"splice: {name} was not routed")
        if entry.split("+")[0].split() != new_entry.split("+")[0].split():
            sys.exit(f"splice: {name} has other pins in the routed DEF")
        pieces.append(patched[position:start])
        pieces.append(new_entry)
        position = end
    pieces.append(patched[position:])
    open(out_path, "w").write("".join(pieces))
    print(f"spliced {len(touched)} nets into {out_path}")


main()
