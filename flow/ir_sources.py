"""IR-drop feed points on the M7 straps, written into the sign-off configuration."""

import argparse
import re
import sys

BEGIN = "# BEGIN feed points (written by flow/ir_sources.py from the layout's outline and M7 straps; do not edit)"
END = "# END feed points"
PITCH = 50.0
STAGGER = 25.0


def read_straps(path):
    """Return the DEF's die box and the x of every vertical M7 strap of VDD and VSS, in um."""
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", line)
                if shape and net in straps:
                    x = float(shape.group(2))
                    if shape.group(4) not in ("*", shape.group(2)):
                        sys.exit(f"ir_sources: an M7 strap of {net} is not vertical: {line.strip()}")
                    low, high = sorted((float(shape.group(3)), float(shape.group(5))))
                    straps[net].append((x, low, high))
    if units is None or die is None:
        sys.exit(f"ir_sources: {path} has no UNITS or DIEAREA line")
    for name, found in straps.items():
        if not found:
            sys.exit(f"ir_sources: {path} has no M7 strap of {name}")
    die = [value / units for value in die]
    scaled = {name: [(x / units, low / units, high / units) for x, low, high in found] for name, found in straps.items()}
    return die, scaled


def first(low, centre):
    """Return the lowest coordinate above low of a lattice line through centre."""
    return centre - PITCH * int((centre - low) // PITCH)


def lattice(die, straps, offset):
    """Return feed points on a square lattice, each moved to the nearest strap of the net.

    The lattices are centred on the die: a VSS column and a row of both rails lie on the die's centre
    lines and the VDD columns half a pitch to the side, so that each rail's lattice is symmetric about
    the centre and neither edge of the block lies further from a feed column than the other.
    """
    x0, y0, x1, y1 = die
    points = []
    y = first(y0, (y0 + y1) / 2)
    while y < y1:
        x = first(x0, (x0 + x1) / 2 + offset)
        while x < x1:
            strap = min(straps, key=lambda item: abs(item[0] - x))
            if strap[1] <= y <= strap[2]:
                points.append((strap[0], y))
            x += PITCH
        y += PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's points differ")
    args = parser.parse_args()

    # Lay the VSS lattice on the die's centre lines and the VDD lattice 25 um west of it
    die, straps = read_straps(args.def_file)
    rows = []
    for net, offset in (("VDD", -STAGGER), ("VSS", 0.0)):
        points = lattice(die, straps[net], offset)
        if not points:
            sys.exit(f"ir_sources: no feed point of {net} falls on a strap")
        print(f"ir_sources: {len(points)} feed points for {net}")
        text = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in points)
        rows.append(f"sources.{net} = [{text}]")
    block = "\n".join([BEGIN, *rows, END])

    # Replace the block between its markers
    with open(args.config) as file:
        config = file.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(config):
        sys.exit(f"ir_sources: {args.config} has no feed point block under [power]")
    updated = pattern.sub(lambda match: block, config)
    if args.check:
        if updated != config:
            sys.exit(f"ir_sources: the feed points in {args.config} do not match {args.def_file}; run make ir-sources")
        print(f"ir_sources: {args.config} matches the layout")
        return
    with open(args.config, "w") as file:
        file.write(updated)
    print(f"ir_sources: wrote {args.config}")


if __name__ == "__main__":
    main()
