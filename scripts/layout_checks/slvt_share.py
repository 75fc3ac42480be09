# SLVT share of the standard cells

import argparse
import re

from layout_files import CannotRun, def_statements, run_check

LIMIT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent")
    args = parser.parse_args()
    tag = "slvt_share"

    def body():
        # Count the components by threshold voltage
        print(f"{tag}: reading {args.def_file}")
        counts = {"SL": 0, "L": 0, "R": 0}
        physical = 0
        others = {}
        for section, tokens in def_statements(args.def_file, wanted={"COMPONENTS"}):
            if section != "COMPONENTS":
                continue
            if tokens[0] != "-" or len(tokens) < 3:
                raise CannotRun(f"component statement not read: {' '.join(tokens[:6])}")
            master = tokens[2]
            if PHYSICAL.match(master):
                physical += 1
                continue
            match = THRESHOLD.search(master)
            if match:
                counts[match.group(1)] += 1
            else:
                others[master] = others.get(master, 0) + 1
        cells = sum(counts.values())
        if cells == 0:
            raise CannotRun("no standard cells found")

        # Report the shares
        print(f"{tag}: {cells} standard cells counted; {physical} tap, fill and decap cells left out")
        for key in ("L", "R", "SL"):
            print(f"{tag}: {NAMES[key]} {counts[key]} ({100.0 * counts[key] / cells:.1f}%)")
        for master, count in sorted(others.items()):
            print(f"{tag}: {count} x {master} left out (no standard-cell threshold in the name)")
        if any(not master.startswith("fakeram") for master in others):
            raise CannotRun("components of an unknown kind: " + ", ".join(sorted(others)))
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        print(f"{tag}: {verdict} SLVT share {share:.2f}% (limit {args.limit:.0f}%)")
        return share <= args.limit

    run_check(tag, body)


if __name__ == "__main__":
    main()
