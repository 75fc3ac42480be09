# Core utilization

import argparse
import re

from layout_files import CannotRun, core_box, def_statements, read_lef, row_box, run_check

START = 60.0
LIMIT = 70.0
LEFT_OUT = re.compile(r"^(FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent")
    args = parser.parse_args()
    tag = "utilization"

    def body():
        # Read the cell sizes
        lef = read_lef(args.lef)

        # Sum the component areas by kind
        print(f"{tag}: reading {args.def_file}")
        areas = {"standard cells": 0, "taps": 0, "macros": 0, "fill and decap (left out)": 0}
        counts = dict.fromkeys(areas, 0)
        rows = []
        units = None
        for section, tokens in def_statements(args.def_file, wanted={"COMPONENTS"}):
            if section is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(tokens[3])
                elif tokens[0] == "ROW":
                    rows.append(row_box(tokens, lef["sites"]))
                continue
            if section != "COMPONENTS":
                continue
            master = tokens[2]
            view = lef["macros"].get(master)
            if view is None or view["size"] is None:
                raise CannotRun(f"component master {master} has no size in the LEFs read")
            kind_class = (view["class"] or "").split()
            if LEFT_OUT.match(master) or kind_class[1:2] == ["SPACER"]:
                kind = "fill and decap (left out)"
            elif master.startswith("TAPCELL") or kind_class[1:2] == ["WELLTAP"]:
                kind = "taps"
            elif kind_class[:1] == ["BLOCK"]:
                kind = "macros"
            elif kind_class[:1] == ["CORE"]:
                kind = "standard cells"
            else:
                raise CannotRun(f"component master {master} of class {view['class']} is of no kind counted")
            areas[kind] += view["size"][0] * view["size"][1]
            counts[kind] += 1
        if units != 1000:
            raise CannotRun(f"the DEF has {units} units per micron; the LEF sizes are read at 1000")
        if counts["standard cells"] == 0 or counts["macros"] == 0:
            raise CannotRun(f"{counts['standard cells']} standard cells and {counts['macros']} macros found")

        # Report the utilization
        core = core_box(rows)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"{tag}: core {(core[2] - core[0]) / 1000:.3f} x {(core[3] - core[1]) / 1000:.3f} um "
              f"= {core_area / 1e6:.1f} um2, from the rows")
        for kind, area in areas.items():
            print(f"{tag}: {kind}: {counts[kind]}, {area / 1e6:.1f} um2")
        used = areas["standard cells"] + areas["taps"] + areas["macros"]
        share = 100.0 * used / core_area
        verdict = "PASS" if share <= args.limit else "FAIL"
        print(f"{tag}: {verdict} utilization {share:.2f}% (standard cells, taps and macros over the core; "
              f"start {START:.0f}%, limit {args.limit:.0f}%)")
        return share <= args.limit

    run_check(tag, body)


if __name__ == "__main__":
    main()
