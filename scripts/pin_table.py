#!/usr/bin/env python3
# Pin table of the integration notes

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_checks"))
from layout_files import CannotRun, def_pins, pin_side  # noqa: E402

BEGIN = ".. pin table begin"
END = ".. pin table end"
EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}


def grid(header, rows):
    """An RST grid table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(cells):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |"

    out = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        out += [line(row), rule]
    return out


def microns(value, units):
    return f"{value / units:.3f}"


def table_text(def_file):
    die, units, pins = def_pins(def_file)
    north = []
    others = []
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            supplies.append((name, pin["use"].lower(), ", ".join(layers), len(pin["shapes"])))
            continue
        if not pin["shapes"]:
            raise CannotRun(f"pin {name} has no shape in the DEF")
        layer, box = pin["shapes"][0]
        side = pin_side(box, die)
        if side is None:
            raise CannotRun(f"pin {name} does not reach the block's edge")
        x, y = (box[0] + box[2]) / 2 - die[0], (box[1] + box[3]) / 2 - die[1]
        if side == "north":
            north.append((x, name, layer))
        else:
            along = x if side in ("north", "south") else y
            others.append((EDGE_ORDER[side], along, name, side, layer, x, y))

    lines = [BEGIN, "",
             "The tables below are generated from the routed DEF by ``scripts/pin_table.py``",
             "(``make pin-table``), and ``make pin-table-check`` fails where they differ from",
             "the DEF. Positions are pin centres from the block's lower-left corner, in um.", "",
             f"North edge, west to east ({len(north)} pins):", ""]
    rows = [(index, f"``{name}``", layer, microns(x, units)) for index, (x, name, layer) in enumerate(sorted(north), 1)]
    lines += grid(("Order", "Pin", "Layer", "x"), rows)
    lines += ["", f"Other edges, the west edge from south to north, the south edge from west to east and the east edge "
                  f"from south to north ({len(others)} pins):", ""]
    rows = [(f"``{name}``", side, layer, microns(x, units), microns(y, units))
            for _, _, name, side, layer, x, y in sorted(others)]
    lines += grid(("Pin", "Side", "Layer", "x", "y"), rows)
    if supplies:
        lines += ["", "Supply pins:", ""]
        rows = [(f"``{name}``", use, layer, count) for name, use, layer, count in sorted(supplies)]
        lines += grid(("Pin", "Use", "Layer", "Straps"), rows)
    lines += ["", END]
    return "\n".join(lines) + "\n"


def split_document(text, path):
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        raise CannotRun(f"{path} has no '{BEGIN}' and '{END}' markers in that order")
    stop += len(END)
    if text[stop:stop + 1] == "\n":
        stop += 1
    return text[:start], text[start:stop], text[stop:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("document")
    parser.add_argument("--check", action="store_true", help="fail where the document's table differs from the DEF")
    args = parser.parse_args()
    tag = "pin_table"
    try:
        print(f"{tag}: reading {args.def_file}")
        table = table_text(args.def_file)
        text = open(args.document).read()
        before, committed, after = split_document(text, args.document)
    except (CannotRun, OSError, ValueError) as error:
        print(f"{tag}: FAIL cannot run: {error}")
        sys.exit(2)
    if not args.check:
        if committed != table:
            with open(args.document, "w") as handle:
                handle.write(before + table + after)
            print(f"{tag}: wrote the table into {args.document}")
        else:
            print(f"{tag}: {args.document} already holds the DEF's table")
        return
    old, new = committed.splitlines(), table.splitlines()
    differing = [(number, a, b) for number, (a, b) in enumerate(zip(old, new), 1) if a != b]
    if len(old) != len(new):
        differing.append((min(len(old), len(new)) + 1, f"{len(old)} lines", f"{len(new)} lines"))
    for number, a, b in differing[:10]:
        print(f"{tag}: line {number} of the table: document {a.strip()!r}, DEF {b.strip()!r}")
    if differing:
        print(f"{tag}: FAIL the table in {args.document} differs from {args.def_file} on {len(differing)} lines")
        sys.exit(1)
    print(f"{tag}: PASS the table in {args.document} matches {args.def_file}")


if __name__ == "__main__":
    main()
