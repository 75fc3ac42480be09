# Timing models against the routed block's own port timing

import argparse
import csv

from layout_files import CannotRun, need_file, run_check
from liberty import Table, read_liberty, templates_of

# Arcs of a data port by timing type: the figure's kind, and whether the early group is meant
ARC_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def model_arcs(path, cell_name, load):
    """{(port, clock port, kind, edge): ps} of the model's data ports at no input slew and the given load, each
    output's own capacitance added, with {port: direction} and {output: own fF}."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise CannotRun(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    load_unit = library.complex.get("capacitive_load_unit", [])
    if [value.strip() for value in load_unit] not in (["1", "fF"], ["1", "ff"]):
        raise CannotRun(f"{path}: load unit {load_unit}, not 1 fF")
    templates = templates_of(library)
    cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells named {cell_name}")
    arcs = {}
    ports = {}
    own_loads = {}
    for pin in pins_of(cells[0]):
        name = pin.name()
        ports[name] = pin.attributes.get("direction")

        # Add an output's own capacitance to the load
        # The model writer puts the block's wire on the port into the output pin's capacitance and starts the
        # load axis there, and the timer counts that capacitance into the net it drives.
        own = 0.0
        if ports[name] == "output":
            own = float(pin.attributes.get("capacitance", "0"))
            own_loads[name] = own
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + own}
        for timing in pin.find("timing"):
            kind_name = timing.attributes.get("timing_type", "combinational")
            if kind_name in CLOCK_TYPES:
                continue
            if kind_name not in ARC_KINDS:
                raise CannotRun(f"{path}: pin {name} has a {kind_name} arc, which this check does not judge")
            kind = ARC_KINDS[kind_name]
            if kind == "clock_to_output":
                kind += "_min" if "sdf_cond" in timing.attributes else "_max"
            clock = timing.attributes.get("related_pin")
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                key = (name, clock, kind, TABLES[table.kind])
                if key in arcs:
                    raise CannotRun(f"{path}: two {kind} arcs of {name} against {clock}, {TABLES[table.kind]}")
                arcs[key] = Table(table, templates).at(point)
    return arcs, ports, own_loads


def pins_of(cell):
    """Pins of a cell, those inside bus groups included."""
    found = list(cell.find("pin"))
    for bus in cell.find("bus"):
        found.extend(bus.find("pin"))
    return found


def measured_figures(path):
    need_file(path, "port timing")
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["port"], row["clock_port"], row["kind"], row["edge"])
            figures[key] = float(row["ps"])
    if not figures:
        raise CannotRun(f"{path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LIBERTY", "MEASURED"), required=True)
    parser.add_argument("--cell", default="iad")
    parser.add_argument("--load", type=float, required=True, help="output load of the measurement, fF")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", help="table of every arc")
    args = parser.parse_args()
    tag = "views_timing"

    def body():
        passed = True
        rows = []
        for corner, liberty, measured in args.corner:
            print(f"{tag}: {corner}: reading {liberty} and {measured}")
            arcs, ports, own_loads = model_arcs(liberty, args.cell, args.load)
            figures = measured_figures(measured)
            print(f"{tag}: {corner}: {len(arcs)} arcs in the model on {len(ports)} pins, {len(figures)} figures measured")
            if own_loads:
                largest = max(own_loads, key=own_loads.get)
                print(f"{tag}: {corner}: outputs timed at {args.load:g} fF plus their own {min(own_loads.values()):.2f} "
                      f"to {own_loads[largest]:.2f} fF (largest {largest})")

            # Match every arc with a figure of the block
            lacking = sorted(set(figures) - set(arcs))
            extra = sorted(set(arcs) - set(figures))
            for key in lacking[:10]:
                print(f"{tag}: {corner}: FAIL the model lacks {key[2]} {key[3]} of {key[0]} against {key[1]} "
                      f"({figures[key]:.2f} ps in the block)")
            for key in extra[:10]:
                print(f"{tag}: {corner}: FAIL the model has {key[2]} {key[3]} of {key[0]} against {key[1]}, "
                      f"which the block lacks")
            if lacking or extra:
                print(f"{tag}: {corner}: FAIL {len(lacking)} arcs missing from the model, {len(extra)} more than the block")
                passed = False

            # Compare the values
            worst = {}
            over = []
            for key in sorted(set(arcs) & set(figures)):
                model, block = arcs[key], figures[key]
                difference = model - block
                rows.append((corner, *key, f"{model:.2f}", f"{block:.2f}", f"{difference:.2f}"))
                kind = key[2]
                if kind not in worst or abs(difference) > abs(worst[kind][0]):
                    worst[kind] = (difference, key)
                if abs(difference) > args.tolerance:
                    over.append((difference, key, model, block))
            for kind, (difference, key) in sorted(worst.items()):
                print(f"{tag}: {corner}: {kind:19s} largest difference {difference:+7.2f} ps at {key[0]} {key[3]}")
            for difference, key, model, block in sorted(over, key=lambda item: -abs(item[0]))[:50]:
                print(f"{tag}: {corner}: FAIL {key[2]} {key[3]} of {key[0]} against {key[1]}: model {model:.2f} ps, "
                      f"block {block:.2f} ps, {difference:+.2f} ps")
            compared = len(set(arcs) & set(figures))
            verdict = "PASS" if not over else "FAIL"
            print(f"{tag}: {corner}: {verdict} {compared - len(over)} of {compared} arcs within {args.tolerance:g} ps")
            passed = passed and not over

        if args.out:
            with open(args.out, "w") as handle:
                handle.write("corner\tport\tclock\tkind\tedge\tmodel\tblock\tdifference\n")
                for row in rows:
                    handle.write("\t".join(row) + "\n")
        print(f"{tag}: {'PASS' if passed else 'FAIL'} timing models against the block at "
              f"{', '.join(corner for corner, _, _ in args.corner)}")
        return passed

    run_check(tag, body)


if __name__ == "__main__":
    main()
