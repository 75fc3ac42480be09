# Power grid share of the M6 and M7 tracks

import argparse
import bisect

from layout_files import (CannotRun, core_box, def_statements, def_units, generated_via, read_lef, route_items,
                          row_box, run_check, spacing_to, wire_box)

LIMITS = {"M6": 20.0, "M7": 30.0}
PLANNED = {"M6": 18.0, "M7": 28.0}


def merged_length(intervals):
    total = 0
    end = None
    start = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the row site")
    parser.add_argument("--nets", nargs="+", help="grid nets; default every special net of USE POWER or GROUND")
    parser.add_argument("--limit", nargs=2, action="append", metavar=("LAYER", "PERCENT"), default=[])
    args = parser.parse_args()
    tag = "grid_tracks"
    limits = dict(LIMITS)
    limits.update({layer: float(value) for layer, value in args.limit})

    def body():
        # Read the technology
        print(f"{tag}: reading {args.tech_lef}")
        lef = read_lef([args.tech_lef] + args.lef)
        for name in limits:
            layer = lef["layers"].get(name)
            if not layer or layer["type"] != "ROUTING" or not layer["width"] or layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
                raise CannotRun(f"the technology LEF has no routing layer {name} with width and direction")
            print(f"{tag}: {name} {layer['direction'].lower()}, width {layer['width']} nm, "
                  f"spacing {layer['spacing']} nm, table {layer['table']}")

        # Read the tracks, rows, vias and grid shapes
        print(f"{tag}: reading {args.def_file}")
        units = None
        rows = []
        tracks = {}
        vias = {}
        shapes = {name: [] for name in limits}
        nets_seen = set()
        for section, tokens in def_statements(args.def_file, wanted={"VIAS", "SPECIALNETS"}):
            if section is None:
                units = def_units(tokens, units)
                if tokens[0] == "ROW":
                    rows.append(row_box(tokens, lef["sites"]))
                elif tokens[0] == "TRACKS":
                    axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                    for name in tokens[tokens.index("LAYER") + 1:]:
                        tracks.setdefault((name, axis), []).append((start, count, step))
            elif section == "VIAS":
                vias[tokens[1]] = generated_via(tokens[2:])
            elif section == "SPECIALNETS":
                net = tokens[1]
                supply = any(tokens[i] == "USE" and tokens[i + 1] in ("POWER", "GROUND") for i in range(len(tokens) - 1))
                if (args.nets and net not in args.nets) or (not args.nets and not supply):
                    continue
                nets_seen.add(net)
                for item in route_items(tokens, special=True):
                    if item[0] == "wire" and item[1] in shapes:
                        shapes[item[1]].append(wire_box(item[2], item[3], item[4], special=True))
                    elif item[0] == "rect" and item[1] in shapes:
                        shapes[item[1]].append(item[2])
                    elif item[0] == "via":
                        geometry = vias.get(item[2]) or lef["vias"].get(item[2])
                        if geometry is None:
                            raise CannotRun(f"via {item[2]} of net {net} is defined neither in the DEF nor in the LEF")
                        x, y = item[3][0], item[3][1]
                        for name, boxes in geometry.items():
                            if name in shapes:
                                shapes[name].extend((b[0] + x, b[1] + y, b[2] + x, b[3] + y) for b in boxes)
        if units != 1000:
            raise CannotRun(f"the DEF has {units} units per micron; the LEF values are read at 1000")
        missing = set(args.nets or []) - nets_seen
        if missing:
            raise CannotRun(f"special nets {sorted(missing)} are not in the DEF")
        if not nets_seen:
            raise CannotRun("the DEF has no special net of USE POWER or GROUND")
        print(f"{tag}: grid nets {', '.join(sorted(nets_seen))}")
        core = core_box(rows)
        print(f"{tag}: core ({core[0] / 1000:.3f} {core[1] / 1000:.3f}) ({core[2] / 1000:.3f} {core[3] / 1000:.3f}) um, "
              f"from the rows")

        # Measure each layer
        # Each grid shape is grown by the spacing that the layer's table gives at its width (across the track also by
        # half a minimum wire), and a track's taken length is what the grown shapes cover of it inside the core.
        passed = True
        for name, limit in limits.items():
            layer = lef["layers"][name]
            horizontal = layer["direction"] == "HORIZONTAL"
            axis = "Y" if horizontal else "X"
            if (name, axis) not in tracks:
                raise CannotRun(f"the DEF has no TRACKS {axis} for {name}")
            if not shapes[name]:
                raise CannotRun(f"no grid shapes found on {name}")
            across_low, across_high = (core[1], core[3]) if horizontal else (core[0], core[2])
            along_low, along_high = (core[0], core[2]) if horizontal else (core[1], core[3])
            half = layer["width"] // 2
            coordinates = sorted({start + k * step for start, count, step in tracks[(name, axis)] for k in range(count)})
            inside = [c for c in coordinates if across_low <= c <= across_high]
            if not inside:
                raise CannotRun(f"no {name} tracks inside the core")
            position = {c: i for i, c in enumerate(inside)}
            taken = [[] for _ in inside]
            for box in shapes[name]:
                width = min(box[2] - box[0], box[3] - box[1])
                run = max(box[2] - box[0], box[3] - box[1])
                space = spacing_to(layer, width, run)
                if horizontal:
                    low, high, start, end = box[1], box[3], box[0] - space, box[2] + space
                else:
                    low, high, start, end = box[0], box[2], box[1] - space, box[3] + space
                start, end = max(start, along_low), min(end, along_high)
                if start >= end:
                    continue
                for c in crossed(inside, low - space - half, high + space + half):
                    taken[position[c]].append((start, end))
            length = along_high - along_low
            blocked = sum(merged_length(intervals) for intervals in taken)
            share = 100.0 * blocked / (length * len(inside))
            touched = sum(1 for intervals in taken if intervals)
            print(f"{tag}: {name}: {len(shapes[name])} grid shapes, {len(inside)} tracks in the core, "
                  f"{touched} touched, {blocked / length:.1f} track lengths taken")
            verdict = "PASS" if share <= limit else "FAIL"
            passed = passed and share <= limit
            print(f"{tag}: {verdict} {name} grid share {share:.2f}% of the tracks (limit {limit:.0f}%, "
                  f"planned {PLANNED.get(name, limit):.0f}%)")
        return passed

    run_check(tag, body)


def crossed(coordinates, low, high):
    """Track coordinates strictly between low and high."""
    first = bisect.bisect_right(coordinates, low)
    last = bisect.bisect_left(coordinates, high)
    return coordinates[first:last]


if __name__ == "__main__":
    main()
