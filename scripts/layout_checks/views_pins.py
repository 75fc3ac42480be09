# Abstract LEF against the RTL's ports and the routed DEF

import argparse
import re

from layout_files import (CannotRun, def_pins, def_statements, need_file, pin_side, read_lef, route_items, run_check,
                          tokens_of, um, wire_box)

ABOVE = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def rtl_ports(path, top):
    """{bit name: direction} of the top module's ports, buses taken bit by bit."""
    need_file(path, "RTL")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, flags=re.S)
    if not match:
        raise CannotRun(f"no module {top} in {path}")
    ports = {}
    direction = None
    for declaration in match.group(2).split(","):
        words = declaration.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None:
            raise CannotRun(f"port declaration {declaration.strip()!r} has no direction")
        name = words[-1]
        ranges = re.findall(r"\[([^\]]*)\]", declaration)
        if not ranges:
            ports[name] = direction
            continue
        if len(ranges) > 1:
            raise CannotRun(f"port {name} has {len(ranges)} dimensions")
        bounds = ranges[0].split(":")
        if len(bounds) != 2 or not all(bound.strip().isdigit() for bound in bounds):
            raise CannotRun(f"port {name} has the range [{ranges[0]}], which is not read")
        high, low = sorted(int(bound) for bound in bounds)[::-1]
        for bit in range(low, high + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


def lef_block(path, name):
    """Size, pins {name: {direction, use, shapes [(layer, box)]}} and obstruction layers of a LEF macro."""
    need_file(path, "abstract LEF")
    lines = open(path).read().splitlines()
    macro = None
    pins = {}
    obstructions = {}
    layers_named = set()
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = [word for word in tokens_of(line.split("#")[0]) if word != ";"]
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None}
            continue
        if macro is None or macro["name"] != name:
            continue
        if words[0] == "SIZE":
            macro["size"] = (um(words[1]), um(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            layers_named.add(layer)
        elif words[0] == "RECT":
            values = [word for word in words[1:] if not word.startswith("MASK")]
            box = tuple(um(value) for value in values[:4])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] in ("POLYGON", "VIA"):
            raise CannotRun(f"{words[0]} in macro {name} is not read")
        elif words[:2] == ["END", name]:
            macro["done"] = True
            break
    if macro is None or macro["name"] != name or not macro.get("done"):
        raise CannotRun(f"{path} has no complete macro {name}")
    if macro["size"] is None:
        raise CannotRun(f"macro {name} has no SIZE")
    return macro["size"], pins, obstructions, layers_named


def supply_straps(path, nets, layer):
    """{net: [boxes]} of the special wires of the given nets on one layer."""
    straps = {net: [] for net in nets}
    for section, tokens in def_statements(path, wanted={"SPECIALNETS"}):
        if section == "SPECIALNETS" and tokens[0] == "-" and tokens[1] in straps:
            for item in route_items(tokens, special=True):
                if item[0] == "wire" and item[1] == layer:
                    straps[tokens[1]].append(wire_box(item[2], item[3], item[4], special=True))
                elif item[0] == "rect" and item[1] == layer:
                    straps[tokens[1]].append(item[2])
    return straps


def inside(box, boxes):
    return any(box[0] >= b[0] and box[1] >= b[1] and box[2] <= b[2] and box[3] <= b[3] for b in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="iad")
    parser.add_argument("--tech-lef", required=True, help="the seven-layer technology LEF")
    parser.add_argument("--supply-layer", default="M7")
    args = parser.parse_args()
    tag = "views_pins"

    def body():
        faults = []

        # Read the three sources
        ports = rtl_ports(args.rtl, args.top)
        print(f"{tag}: {len(ports)} port bits of module {args.top} in {args.rtl}")
        die, units, placed = def_pins(args.def_file)
        if units != 1000:
            raise CannotRun(f"the DEF has {units} units per micron; the LEF is read at 1000")
        print(f"{tag}: {len(placed)} pins in {args.def_file}")
        size, pins, obstructions, layers_named = lef_block(args.lef, args.top)
        print(f"{tag}: {len(pins)} pins in {args.lef}, size {size[0] / 1000:g} x {size[1] / 1000:g} um")
        tech = read_lef([args.tech_lef])
        routing = [name for name in tech["layer_order"] if tech["layers"][name]["type"] == "ROUTING"]
        print(f"{tag}: routing layers of the stack: {' '.join(routing)}")

        # Compare the outline
        if size != (die[2] - die[0], die[3] - die[1]):
            faults.append(f"the LEF size {size} differs from the DEF's die {die}")

        # Compare the signal pins with the RTL's ports
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(ports) - set(signals)):
            faults.append(f"port {name} of the RTL has no pin in the LEF")
        for name in sorted(set(signals) - set(ports)):
            faults.append(f"LEF pin {name} is no port of the RTL")
        for name in sorted(set(ports) - set(placed)):
            faults.append(f"port {name} of the RTL has no pin in the DEF")

        # Compare each pin's direction, layer, side and shapes with the DEF
        offset = (die[0], die[1])
        sides = {}
        for name in sorted(set(signals) & set(ports)):
            pin = signals[name]
            if (pin["direction"] or "").lower() != ports[name]:
                faults.append(f"pin {name} is {pin['direction']} in the LEF and {ports[name]} in the RTL")
            if name not in placed:
                continue
            lef_shapes = sorted((layer, (b[0] + offset[0], b[1] + offset[1], b[2] + offset[0], b[3] + offset[1]))
                                for layer, b in pin["shapes"])
            def_shapes = sorted(placed[name]["shapes"])
            if not lef_shapes:
                faults.append(f"pin {name} has no shape in the LEF")
                continue
            lef_layers = {layer for layer, _ in lef_shapes}
            def_layers = {layer for layer, _ in def_shapes}
            lef_sides = {pin_side(box, die) for _, box in lef_shapes}
            def_sides = {pin_side(box, die) for _, box in def_shapes}
            if lef_layers != def_layers:
                faults.append(f"pin {name} is on {sorted(lef_layers)} in the LEF and on {sorted(def_layers)} in the DEF")
            if lef_sides != def_sides:
                faults.append(f"pin {name} is on the {'/'.join(map(str, lef_sides))} side in the LEF and on the "
                              f"{'/'.join(map(str, def_sides))} side in the DEF")
            elif lef_shapes != def_shapes:
                faults.append(f"pin {name} lies at {lef_shapes[0][1]} in the LEF and at {def_shapes[0][1]} in the DEF")
            if None in lef_sides:
                faults.append(f"pin {name} does not reach the block's edge")
            for side in lef_sides:
                sides.setdefault(side, []).append(name)
        for side, names in sorted(sides.items(), key=lambda item: str(item[0])):
            layers = sorted({layer for name in names for layer, _ in signals[name]["shapes"]})
            print(f"{tag}: {len(names)} signal pins on the {side} edge, on {', '.join(layers)}")

        # Hold the supply pins to the straps of their nets
        supplies = {name: pin for name, pin in placed.items() if pin["use"] in ("POWER", "GROUND")}
        if not supplies:
            faults.append("the DEF has no supply pins")
        straps = supply_straps(args.def_file, {pin["net"] for pin in supplies.values()}, args.supply_layer)
        for name, pin in sorted(supplies.items()):
            view = pins.get(name)
            if view is None or view["use"] != pin["use"]:
                faults.append(f"supply pin {name} ({pin['use']}) is missing from the LEF")
                continue
            shapes = [(layer, (b[0] + offset[0], b[1] + offset[1], b[2] + offset[0], b[3] + offset[1]))
                      for layer, b in view["shapes"]]
            off_layer = [layer for layer, _ in shapes if layer != args.supply_layer]
            off_strap = [box for layer, box in shapes if layer == args.supply_layer and not inside(box, straps[pin["net"]])]
            if off_layer:
                faults.append(f"supply pin {name} has shapes on {sorted(set(off_layer))}")
            if off_strap:
                faults.append(f"supply pin {name} has {len(off_strap)} shapes off the {args.supply_layer} straps of "
                              f"net {pin['net']}, for example {off_strap[0]}")
            if sorted(shapes) != sorted(pin["shapes"]):
                faults.append(f"supply pin {name} has {len(shapes)} shapes in the LEF and {len(pin['shapes'])} in the DEF")
            print(f"{tag}: supply pin {name} ({pin['use'].lower()}): {len(shapes)} shapes on {args.supply_layer}, "
                  f"{len(straps[pin['net']])} straps of net {pin['net']} in the DEF")

        # Check the obstructions and the layers named
        missing = [layer for layer in routing if layer not in obstructions]
        if missing:
            faults.append(f"no obstruction on {', '.join(missing)}")
        for layer in sorted(layers_named):
            if layer in ABOVE or layer not in tech["layers"]:
                faults.append(f"the LEF names layer {layer}, which the seven-layer stack lacks")
        print(f"{tag}: obstructions on {', '.join(sorted(obstructions, key=lambda l: (l not in routing, routing.index(l) if l in routing else l)))}")

        for fault in faults[:30]:
            print(f"{tag}: FAIL {fault}")
        verdict = "PASS" if not faults else "FAIL"
        print(f"{tag}: {verdict} {len(faults)} differences between the LEF, the RTL's ports and the DEF")
        return not faults

    run_check(tag, body)


if __name__ == "__main__":
    main()
