# Faulty copies of the layout files for the checks' self-tests

import argparse
import os
import re
import sys


def copy_lines(source, target, change):
    """Copy a file line by line through change(line, section), which returns the lines to write."""
    section = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS") and line.rstrip().endswith(";"):
                section = words[0]
            elif words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            out.writelines(change(line, section))


def slvt(args):
    # Count the LVT cells, then turn enough of them to SLVT for a 40% share
    lvt = slvt_count = other = 0
    section = None
    for line in open(args.source):
        if line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("- "):
            master = line.split()[2]
            if re.match(r"TAPCELL|FILLER|DECAP|fakeram", master):
                continue
            if master.endswith("_ASAP7_75t_L"):
                lvt += 1
            elif master.endswith("_ASAP7_75t_SL"):
                slvt_count += 1
            else:
                other += 1
    total = lvt + slvt_count + other
    wanted = int(0.40 * total) + 1 - slvt_count
    if wanted <= 0 or wanted > lvt:
        sys.exit(f"make_bad_inputs: cannot reach a 40% SLVT share from {slvt_count} of {total}")
    turned = [0]

    def change(line, section):
        if section == "COMPONENTS" and turned[0] < wanted and line.lstrip().startswith("- "):
            words = line.split()
            if words[2].endswith("_ASAP7_75t_L") and not re.match(r"TAPCELL|FILLER|DECAP", words[2]):
                turned[0] += 1
                return [line.replace(words[2], words[2][:-1] + "SL", 1)]
        return [line]

    copy_lines(args.source, args.target, change)
    print(f"make_bad_inputs: turned {turned[0]} LVT cells to SLVT, {slvt_count + turned[0]} of {total} cells SLVT")


def upper(args):
    # Move the first M7 wire of a signal net to M8
    moved = [None]

    def change(line, section):
        if section == "NETS" and moved[0] is None and re.search(r"NEW M7 \( \d+ \d+ \) \( \S+ \S+ \)", line):
            moved[0] = line.strip()
            return [line.replace("NEW M7", "NEW M8", 1)]
        return [line]

    copy_lines(args.source, args.target, change)
    if moved[0] is None:
        sys.exit("make_bad_inputs: no M7 wire found")
    print(f"make_bad_inputs: moved to M8: {moved[0]}")


def grid(args):
    # Add VDD straps across the core, on M6 every 1.728 um and on M7 every 3.456 um
    rows = [line.split() for line in open(args.source) if line.startswith("ROW ")]
    low_y = min(int(r[4]) for r in rows)
    high_y = max(int(r[4]) for r in rows) + 270
    low_x = min(int(r[3]) for r in rows)
    high_x = max(int(r[3]) + int(r[7]) * int(r[11]) for r in rows)
    straps = [f"      NEW M6 288 + SHAPE STRIPE ( {low_x} {y} ) ( {high_x} {y} )\n"
              for y in range(low_y + 864, high_y - 864, 1728)]
    straps += [f"      NEW M7 544 + SHAPE STRIPE ( {x} {low_y} ) ( {x} {high_y} )\n"
               for x in range(low_x + 1728, high_x - 1728, 3456)]
    state = {"net": None, "done": False}

    def change(line, section):
        if section == "SPECIALNETS" and line.lstrip().startswith("- "):
            state["net"] = line.split()[1]
        if section == "SPECIALNETS" and state["net"] == "VDD" and not state["done"] and "+ ROUTED" in line:
            state["done"] = True
            return [line] + straps
        return [line]

    copy_lines(args.source, args.target, change)
    if not state["done"]:
        sys.exit("make_bad_inputs: no VDD routing found")
    print(f"make_bad_inputs: added {len(straps)} VDD straps on M6 and M7")


def core(args):
    # Drop the rows in the top 15% of the core, which shrinks it
    rows = [int(line.split()[4]) for line in open(args.source) if line.startswith("ROW ")]
    cut = min(rows) + 0.85 * (max(rows) - min(rows))
    dropped = [0]

    def change(line, section):
        if section is None and line.startswith("ROW ") and int(line.split()[4]) > cut:
            dropped[0] += 1
            return []
        return [line]

    copy_lines(args.source, args.target, change)
    print(f"make_bad_inputs: dropped {dropped[0]} rows above y = {cut / 1000:.2f} um")


def truncate(args):
    # Cut the DEF in the middle of its components
    with open(args.source) as handle, open(args.target, "w") as out:
        for line in handle:
            out.write(line)
            if line.startswith("COMPONENTS"):
                for _ in range(1000):
                    out.write(next(handle))
                break
    print("make_bad_inputs: cut the DEF after 1000 components")


def spef(args):
    # Add 20 kOhm to every resistor of the first clock net that reaches registers alone, and list their pins
    # A net that also feeds a buffer or a clock gate slows the registers behind it too, which the pin list would miss.
    names = {}
    state = {"net": None, "section": None, "done": False, "map": False, "gate": False}
    pins = []
    with open(args.source) as handle, open(args.target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                state["map"] = True
            elif state["map"] and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[:1] == ["*D_NET"]:
                state["map"] = False
                state["net"] = None
                if not state["done"] and names.get(words[1], words[1]).startswith("clknet_"):
                    state["net"] = words[1]
                    state["gate"] = False
                    pins = []
                state["section"] = None
            elif state["net"] and words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                state["section"] = words[0]
            elif state["net"] and words[:1] == ["*END"]:
                if pins and not state["gate"]:
                    state["done"] = True
                    print(f"make_bad_inputs: clock net {names.get(state['net'], state['net'])}")
                state["net"] = None
            elif state["net"] and state["section"] == "*CONN" and words[:1] == ["*I"] and words[2:3] == ["I"] \
                    and not words[1].endswith(":CLK"):
                state["gate"] = True
            elif state["net"] and state["section"] == "*CONN" and words[:1] == ["*I"] and words[1].endswith(":CLK"):
                instance = words[1][:-4]
                pins.append(names.get(instance, instance) + "/CLK")
                if "*D" in words and words[words.index("*D") + 1].startswith("ICG"):
                    state["gate"] = True
            elif state["net"] and not state["gate"] and state["section"] == "*RES" and len(words) == 4:
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) + 20000:g}\n"
            out.write(line)
    if not state["done"]:
        sys.exit("make_bad_inputs: no clock net reaches a register")
    with open(args.pins, "w") as out:
        out.write("\n".join(pins) + "\n")
    print(f"make_bad_inputs: added 20 kOhm to each resistor of the net to {len(pins)} register pins, listed in {args.pins}")


def sdc(args):
    # Add a clock-path transition limit that the trees miss
    text = open(args.source).read()
    with open(args.target, "w") as out:
        out.write(text)
        out.write(f"\n# Planted fault\nset_max_transition -clock_path {args.value} [get_clocks clk_core]\n")
    print(f"make_bad_inputs: set a clock-path transition limit of {args.value} ps on clk_core")


def gds(args):
    import klayout.db as db
    from upper_layers_gds import STACK, layer_numbers
    numbers = layer_numbers(args.lyt)
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    if args.fault in ("v7pin", "unknown"):
        # Copy one M7 shape to V7's pin datatype, which only the layer properties name, or to a layer of no map
        from upper_layers_gds import kit_layers
        kit = kit_layers(args.lyt, args.lyp)
        if args.fault == "v7pin":
            pairs = sorted(kit["V7"] - set(numbers.values()))
            if not pairs:
                sys.exit("make_bad_inputs: every V7 datatype of the layer properties is in the layer map")
            target = pairs[-1]
        else:
            known = set().union(*kit.values())
            target = next((layer, 7) for layer in range(81, 255) if (layer, 7) not in known)
        m7 = layout.find_layer(*numbers["M7"])
        shape = next(iter(top.shapes(m7).each()), None) if m7 is not None else None
        if shape is None:
            sys.exit("make_bad_inputs: the top cell has no M7 shape")
        top.shapes(layout.layer(*target)).insert(shape.polygon)
        print(f"make_bad_inputs: copied {shape.polygon} from M7 to {target[0]}/{target[1]}")
    elif args.fault == "m8":
        # Copy one M7 shape of the top cell to M8
        m7 = layout.find_layer(*numbers["M7"])
        m8 = layout.layer(*numbers["M8"])
        shape = next(iter(top.shapes(m7).each()), None) if m7 is not None else None
        if shape is None:
            sys.exit("make_bad_inputs: the top cell has no M7 shape")
        top.shapes(m8).insert(shape.polygon)
        print(f"make_bad_inputs: copied {shape.polygon} from M7 to M8 {numbers['M8']}")
    else:
        # Clear every shape on M1 to M7
        metals = {numbers[name][0] for name in STACK}
        cleared = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in metals:
                for cell in layout.each_cell():
                    cleared += cell.shapes(index).size()
                    cell.shapes(index).clear()
        print(f"make_bad_inputs: cleared {cleared} shapes on M1 to M7")
    layout.write(args.target)


def pins(args):
    # Swap the places of the two westmost north pins
    from layout_files import def_pins, pin_side
    die, _, placed = def_pins(args.source)
    north = sorted((pin["shapes"][0][1][0], name) for name, pin in placed.items()
                   if pin["use"] == "SIGNAL" and pin["shapes"] and pin_side(pin["shapes"][0][1], die) == "north")
    if len(north) < 2:
        sys.exit("make_bad_inputs: fewer than two north pins")
    first, second = north[0][1], north[1][1]
    places = {}
    pattern = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \) \w+ ;)")
    current = [None]

    def find(line, section):
        if section == "PINS":
            if line.lstrip().startswith("- "):
                current[0] = line.split()[1]
            match = pattern.match(line)
            if match and current[0] in (first, second):
                places[current[0]] = match.group(2)
        return []

    copy_lines(args.source, os.devnull, find)
    if len(places) != 2:
        sys.exit(f"make_bad_inputs: found the places of {sorted(places)} only")

    def change(line, section):
        if section == "PINS":
            if line.lstrip().startswith("- "):
                current[0] = line.split()[1]
            match = pattern.match(line)
            if match and current[0] in (first, second):
                other = second if current[0] == first else first
                return [match.group(1) + places[other] + match.group(3) + line[match.end():]]
        return [line]

    copy_lines(args.source, args.target, change)
    print(f"make_bad_inputs: swapped the north pins {first} and {second}")


def lef(args):
    # Move the westmost north pin of the abstract to the south edge, or drop it
    text = open(args.source).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    height = float(size.group(2))
    candidates = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
        if "USE SIGNAL" not in match.group(2):
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
        if rect and abs(float(rect.group(4)) - height) < 1e-6:
            candidates.append((float(rect.group(1)), match))
    if not candidates:
        sys.exit("make_bad_inputs: no signal pin on the north edge of the abstract")
    _, match = min(candidates, key=lambda item: item[0])
    name = match.group(1)
    if args.fault == "lef-drop":
        changed = text[:match.start()] + text[match.end():]
        print(f"make_bad_inputs: dropped pin {name} from the abstract")
    else:
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(0))
        depth = float(rect.group(4)) - float(rect.group(2))
        moved = f"RECT  {rect.group(1)} 0 {rect.group(3)} {depth:g} ;"
        pin_text = match.group(0).replace(rect.group(0), moved, 1)
        changed = text[:match.start()] + pin_text + text[match.end():]
        print(f"make_bad_inputs: moved pin {name} of the abstract to the south edge")
    with open(args.target, "w") as out:
        out.write(changed)


def liberty_arc(args):
    # Add to both tables of one input's setup arc in a timing model
    text = open(args.source).read()
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, flags=re.M | re.S):
        body = pin.group(2)
        if "direction : input;" not in body:
            continue
        for timing in re.finditer(r"timing\(\) \{\n(.*?)^      \}\n", body, flags=re.M | re.S):
            if "timing_type : setup_rising;" not in timing.group(1):
                continue

            def shifted(values):
                return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda m: f"{float(m.group(0)) + args.value:g}", values.group(0))

            arc = re.sub(r'values\((.*?)\);', shifted, timing.group(0), flags=re.S)
            start = pin.start(2) + timing.start()
            changed = text[:start] + arc + text[start + len(timing.group(0)):]
            with open(args.target, "w") as out:
                out.write(changed)
            print(f"make_bad_inputs: added {args.value:g} ps to the setup arc of {pin.group(1)}")
            return
    sys.exit("make_bad_inputs: no input with a setup arc in the model")


def liberty_cap(args):
    # Drop the own capacitance of the output with the most
    text = open(args.source).read()
    outputs = []
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, flags=re.M | re.S):
        own = re.search(r"^      capacitance : ([\d.]+);", pin.group(2), flags=re.M)
        if "direction : output;" in pin.group(2) and own:
            outputs.append((float(own.group(1)), pin))
    if not outputs:
        sys.exit("make_bad_inputs: no output with a capacitance in the model")
    own, pin = max(outputs, key=lambda item: item[0])
    body = re.sub(r"^(      (?:rise_|fall_)?capacitance : )[\d.]+;", r"\g<1>0;", pin.group(2), flags=re.M)
    body = re.sub(r"^(      (?:rise|fall)_capacitance_range) \([^)]*\);", r"\1 (0, 0);", body, flags=re.M)
    with open(args.target, "w") as out:
        out.write(text[:pin.start(2)] + body + text[pin.end(2):])
    print(f"make_bad_inputs: dropped the {own:g} fF capacitance of output {pin.group(1)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="fault", required=True)
    for name in ("slvt", "upper", "grid", "core", "truncate"):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("target")
    command = commands.add_parser("spef")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("pins")
    command = commands.add_parser("sdc")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--value", type=float, default=10.0)
    for name in ("m8", "empty", "v7pin", "unknown"):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("target")
        command.add_argument("--lyt", required=True)
        command.add_argument("--lyp")
    for name in ("pins", "lef-side", "lef-drop"):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("target")
    command = commands.add_parser("liberty-arc")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--value", type=float, default=30.0)
    command = commands.add_parser("liberty-cap")
    command.add_argument("source")
    command.add_argument("target")
    args = parser.parse_args()
    handlers = {"pins": pins, "lef-side": lef, "lef-drop": lef, "liberty-arc": liberty_arc, "liberty-cap": liberty_cap, "slvt": slvt, "upper": upper, "grid": grid, "core": core, "truncate": truncate, "spef": spef,
                "sdc": sdc, "m8": gds, "empty": gds, "v7pin": gds, "unknown": gds}
    handlers[args.fault](args)


if __name__ == "__main__":
    main()
