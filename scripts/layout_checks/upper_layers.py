# No shapes above M7 in the routed DEF

import argparse
from collections import Counter

from layout_files import CannotRun, def_statements, generated_via, read_lef, route_items, run_check

ABOVE = ["V7", "M8", "V8", "M9", "V9", "Pad"]
STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True, help="the seven-layer technology LEF")
    parser.add_argument("--kit-lef", help="the kit's full technology LEF, to name the layers of vias that the "
                                          "seven-layer LEF lacks")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs")
    args = parser.parse_args()
    tag = "upper_layers"

    def body():
        # Read the technology and cell views
        lef = read_lef([args.tech_lef] + args.lef)
        known = set(lef["layers"])
        kit_vias = read_lef([args.kit_lef])["vias"] if args.kit_lef else {}
        missing = [name for name in STACK if name not in known]
        if missing:
            raise CannotRun(f"the technology LEF lacks {missing}")
        print(f"{tag}: layers above M7: {' '.join(ABOVE)}")

        # Walk every section of the DEF
        print(f"{tag}: reading {args.def_file}")
        counts = Counter()
        found = []
        via_defs = {}
        used_vias = Counter()
        masters = Counter()

        def note(where, layer, what):
            if layer not in known and layer not in ABOVE:
                raise CannotRun(f"{where}: layer {layer} is in no LEF read")
            counts[(where, layer)] += 1
            if layer in ABOVE and len(found) < 20:
                found.append(f"{where} {what} on {layer}")

        def via_layers(name):
            geometry = via_defs.get(name) or lef["vias"].get(name) or kit_vias.get(name)
            if geometry is None:
                raise CannotRun(f"via {name} is defined neither in the DEF nor in a LEF")
            return geometry

        for section, tokens in def_statements(args.def_file):
            if section == "VIAS":
                via_defs[tokens[1]] = generated_via(tokens[2:])
            elif section == "COMPONENTS":
                masters[tokens[2]] += 1
            elif section in ("NETS", "SPECIALNETS"):
                where = "net" if section == "NETS" else "special net"
                for item in route_items(tokens, special=section == "SPECIALNETS"):
                    if item[0] in ("wire", "rect"):
                        note(where, item[1], tokens[1])
                    else:
                        used_vias[item[2]] += 1
                        for layer in via_layers(item[2]):
                            note(where + " via", layer, f"{tokens[1]} ({item[2]})")
            elif section == "PINS":
                for index, word in enumerate(tokens[:-1]):
                    if word == "+" and tokens[index + 1] in ("LAYER", "POLYGON"):
                        note("pin", tokens[index + 2], tokens[1])
                    elif word == "+" and tokens[index + 1] == "VIA":
                        used_vias[tokens[index + 2]] += 1
                        for layer in via_layers(tokens[index + 2]):
                            note("pin via", layer, f"{tokens[1]} ({tokens[index + 2]})")
            elif section in ("BLOCKAGES", "FILLS"):
                where = section.lower()[:-1]
                if tokens[1] == "LAYER":
                    note(where, tokens[2], "")
                elif tokens[1] == "VIA":
                    used_vias[tokens[2]] += 1
                    for layer in via_layers(tokens[2]):
                        note(where + " via", layer, tokens[2])
                elif tokens[1] != "PLACEMENT":
                    raise CannotRun(f"{section} statement not read: {' '.join(tokens[:6])}")

        # Check the views of the cells placed
        for master in masters:
            view = lef["macros"].get(master)
            if view is None:
                raise CannotRun(f"component master {master} is in no LEF read")
            for layer in view["layers"]:
                if layer in ABOVE:
                    note("cell view", layer, master)

        # Report the counts
        for (where, layer), count in sorted(counts.items(), key=lambda item: (item[0][0], (known_order(lef, item[0][1])))):
            print(f"{tag}: {where:17s} {layer:4s} {count}")
        print(f"{tag}: {len(used_vias)} via definitions used, {len(masters)} cell masters placed")
        wires = sum(count for (where, layer), count in counts.items() if where == "net")
        grid = sum(count for (where, layer), count in counts.items() if where == "special net")
        if wires == 0 or grid == 0:
            raise CannotRun(f"{wires} net wires and {grid} special-net wires found; a routed DEF has both")
        for line in found:
            print(f"{tag}: found {line}")
        above = sum(count for (where, layer), count in counts.items() if layer in ABOVE)
        verdict = "PASS" if above == 0 else "FAIL"
        print(f"{tag}: {verdict} {above} shapes above M7 in the DEF (limit 0)")
        return above == 0

    run_check(tag, body)


def known_order(lef, layer):
    order = lef["layer_order"]
    return order.index(layer) if layer in order else len(order) + ABOVE.index(layer)


if __name__ == "__main__":
    main()
