# No shapes above M7 in the GDS

import argparse
import re

import klayout.db as db

from layout_files import CannotRun, need_file, run_check

ABOVE = ["V7", "M8", "V8", "M9", "V9"]
STACK = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def layer_numbers(lyt):
    """{name: (layer, datatype)} from the stream layer map of the kit's KLayout technology."""
    need_file(lyt, "layer table")
    text = open(lyt).read()
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, flags=re.S)
    numbers = {}
    for entry in "".join(maps).split(";"):
        match = re.fullmatch(r"\s*'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'\s*", entry)
        if entry.strip() and not match:
            raise CannotRun(f"layer map entry {entry!r} not read")
        if match:
            numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in ABOVE + STACK if name not in numbers]
    if missing:
        raise CannotRun(f"the layer table {lyt} names no {missing}")
    return numbers


def kit_layers(lyt, lyp):
    """{name: {(layer, datatype)}} of every entry in the kit's stream layer map and layer properties."""
    found = {}
    for name, pair in layer_numbers(lyt).items():
        found.setdefault(name.split(".")[0], set()).add(pair)
    need_file(lyp, "layer properties")
    text = open(lyp).read()
    for properties in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>(.*?)</name>", properties, flags=re.S)
        source = re.search(r"<source>(.*?)</source>", properties, flags=re.S)
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\b.*", name.group(1), flags=re.S)
        pair = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source.group(1))
        if not match or not pair:
            raise CannotRun(f"layer properties entry {name.group(1)!r} ({source.group(1)!r}) not read")
        if (match.group(1), match.group(2)) != (pair.group(1), pair.group(2)):
            raise CannotRun(f"layer properties entry {name.group(1)!r} names another layer than its source")
        found.setdefault(match.group(3), set()).add((int(pair.group(1)), int(pair.group(2))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for datatypes that the map lacks")
    args = parser.parse_args()
    tag = "upper_layers_gds"

    def body():
        # Map the layer numbers
        # Every datatype that the kit gives a layer above M7 counts, and so does any other datatype of its number.
        numbers = layer_numbers(args.lyt)
        kit = kit_layers(args.lyt, args.lyp)
        above = {numbers[name][0]: name for name in ABOVE}
        stack = {numbers[name][0]: name for name in STACK}
        above_pairs = {pair: name for name in ABOVE for pair in kit[name]}
        known = set().union(*kit.values())
        print(f"{tag}: layers above M7 by number: " + ", ".join(f"{name} {layer}/*" for layer, name in above.items()))
        print(f"{tag}: datatypes the kit gives them: " + ", ".join(
            f"{name} " + " ".join(f"{l}/{d}" for l, d in sorted(kit[name])) for name in ABOVE))

        # Count the shapes of every cell by layer
        need_file(args.gds, "GDS")
        print(f"{tag}: reading {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        print(f"{tag}: {layout.cells()} cells, top cells {tops}")
        if not tops:
            raise CannotRun("the GDS has no cells")
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            total = sum(cell.shapes(index).size() for cell in layout.each_cell())
            counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + total

        # Report the stack and the layers above
        passed = True
        for layer, name in stack.items():
            drawn = sum(count for (number, datatype), count in counts.items() if number == layer)
            print(f"{tag}: {name} ({layer}/*) {drawn} shapes, each cell counted once")
            if drawn == 0:
                print(f"{tag}: FAIL {name} has no shapes, so the stream is not a routed block")
                passed = False
        found = 0
        for (number, datatype), count in sorted(counts.items()):
            name = above_pairs.get((number, datatype)) or above.get(number)
            if name and count:
                print(f"{tag}: found {count} shapes on {name} ({number}/{datatype})")
                found += count

        # Refuse layers that neither of the kit's maps names, since they cannot be judged
        unknown = sorted(pair for pair, count in counts.items() if count and pair not in known)
        for number, datatype in unknown:
            print(f"{tag}: FAIL {counts[(number, datatype)]} shapes on {number}/{datatype}, which no kit map names")
        passed = passed and not unknown
        verdict = "PASS" if found == 0 and passed else "FAIL"
        empty = "" if passed else ", and M1 to M7 are not all drawn or a layer is in no kit map"
        print(f"{tag}: {verdict} {found} shapes above M7 in the GDS (limit 0){empty}")
        return passed and found == 0

    run_check(tag, body)


if __name__ == "__main__":
    main()
