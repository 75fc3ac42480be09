#!/usr/bin/env python3
# Cells by unit
#
# Synthesis names only registers, clock gates and macros after their unit, and layout names its buffers after
# the step that added them. Every other cell is given the unit of the named cells nearest to it in the
# netlist, counted in nets passed, with clock nets and nets of more than FANOUT_LIMIT pins left out (the
# scan enable and reset trees would join every unit to every other).
import argparse
import collections
import re
import sys

FANOUT_LIMIT = 64
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_CELLS = re.compile(r"^(clkbuf_|clkload|clock_|cts_)")

# Units, by the instance name's first parts; the lane array splits into its lanes (each by index), merge and packer
UNITS = [
    ("u_lane_array.u_packer.", "packer"),
    ("u_lane_array.u_merge.", "lane merge"),
    ("u_lane_array.", "lane control"),
    ("u_whitening.", "per-RE unit"),
    ("u_channel_estimator.", "channel estimator"),
    ("u_covariance.", "covariance"),
    ("u_scheduler.", "scheduler"),
    ("u_grid_store.", "grid store"),
    ("u_grid_writer.", "grid writer"),
    ("u_descriptor_queue.", "descriptor queue"),
    ("u_ring_node.", "ring node"),
    ("u_config_sync.", "config sync"),
]
LANE = re.compile(r"^u_lane_array\.g_lane\[(\d+)\]\.")
CLOCK_TREE = "clock tree"
PORTS = "port buffers"
RESETS = "resets and test"


def unit_of_name(name):
    name = name.lstrip("\\").replace("\\", "")
    lane = LANE.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if name.startswith(("u_core_reset", "u_ring_reset", "u_ring_reset_in", "u_core_reset_in", "scan_lockup")):
        return RESETS
    return None


def read_def(path):
    """Components (name -> master, x, y) and nets (name -> use, instance list) of a DEF."""
    components = {}
    nets = []
    units = 1000.0
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            tokens, statement = statement, []
            if section == "COMPONENTS":
                name, master = tokens[1], tokens[2]
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED"):
                        x = float(tokens[index + 2]) / units
                        y = float(tokens[index + 3]) / units
                        break
                else:
                    x = y = None
                components[name] = (master, x, y)
            elif section == "NETS":
                name = tokens[1]
                use = "SIGNAL"
                members = []
                index = 2
                while index < len(tokens) and tokens[index] != "+" and tokens[index] != ";":
                    if tokens[index] == "(":
                        if tokens[index + 1] != "PIN":
                            members.append((tokens[index + 1], tokens[index + 2]))
                        index += 4
                    else:
                        index += 1
                if "USE" in tokens:
                    use = tokens[tokens.index("USE") + 1]
                nets.append((name, use, members))
    if not components or not nets:
        raise SystemExit(f"unit_cells: {path} has {len(components)} components and {len(nets)} nets")
    return components, nets


def attribute(path):
    """Each non-fill instance's unit, and the components read."""
    components, nets = read_def(path)
    unit = {}
    for name, (master, _, _) in components.items():
        if LEFT_OUT.match(master):
            continue
        if master.startswith("ICG") or CLOCK_CELLS.match(name):
            found = unit_of_name(name)
            unit[name] = found if (found and master.startswith("ICG")) else CLOCK_TREE
            continue
        unit[name] = unit_of_name(name)

    # Join the cells over their signal nets
    neighbours = collections.defaultdict(list)
    for name, use, members in nets:
        if use != "SIGNAL" or len(members) > FANOUT_LIMIT:
            continue
        cells = [member for member, _ in members if member in unit]
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # Spread the units outward, one net at a time, each cell taking its nearest neighbours' commonest unit
    frontier = sorted(name for name, found in unit.items() if found is not None)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if unit[other] is None:
                    votes[other][unit[cell]] += 1
        frontier = []
        for cell in sorted(votes):
            unit[cell] = sorted(votes[cell].items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.append(cell)

    # Port buffers and cells that no named cell reaches
    for name in unit:
        if unit[name] is None:
            unit[name] = PORTS if name.startswith(("input", "output")) else "unreached"
    return unit, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for areas")
    parser.add_argument("--table", help="write instance and unit, one a line")
    args = parser.parse_args()

    # Read the cell sizes
    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])

    print(f"unit_cells: reading {args.def_file}")
    unit, components = attribute(args.def_file)

    # Sum each unit's cells, area and spread
    summary = collections.defaultdict(lambda: [0, 0.0, [], []])
    for name, found in unit.items():
        master, x, y = components[name]
        if master.startswith("fakeram"):
            continue
        entry = summary[found]
        entry[0] += 1
        entry[1] += sizes.get(master, 0.0)
        if x is not None and master not in ("TAPCELL_ASAP7_75t_L",):
            entry[2].append(x)
            entry[3].append(y)
    total = sum(entry[0] for entry in summary.values())
    print(f"unit_cells: {total} cells, macros, fill and taps left out")
    print(f"{'unit':20s} {'cells':>8s} {'share':>6s} {'area um2':>9s} {'x mean':>7s} {'y mean':>7s} "
          f"{'x 10-90%':>13s} {'y 10-90%':>13s}")
    for found, (count, area, xs, ys) in sorted(summary.items(), key=lambda item: -item[1][0]):
        line = f"{found:20s} {count:8d} {100.0 * count / total:5.1f}% {area:9.0f}"
        if xs:
            xs.sort()
            ys.sort()
            low = len(xs) // 10
            high = len(xs) * 9 // 10
            line += (f" {sum(xs) / len(xs):7.1f} {sum(ys) / len(ys):7.1f} {xs[low]:6.1f}-{xs[high]:<6.1f}"
                     f" {ys[low]:6.1f}-{ys[high]:<6.1f}")
        print(line)
    if summary.get("unreached", [0])[0]:
        print(f"unit_cells: {summary['unreached'][0]} cells reached from no named cell")
    if args.table:
        with open(args.table, "w") as out:
            for name in sorted(unit):
                out.write(f"{name}\t{unit[name]}\n")


if __name__ == "__main__":
    sys.exit(main())
