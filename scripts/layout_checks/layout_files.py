# LEF and DEF readers

import gzip
import os
import re
import sys

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "STYLES", "BEOL"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CannotRun(Exception):
    pass


def run_check(tag, body):
    """Run a check body; it returns True on a pass. Exit 1 on a miss and 2 when the check cannot run."""
    try:
        passed = body()
    except CannotRun as error:
        print(f"{tag}: FAIL cannot run: {error}")
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{tag}: FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{what} {path!r} is missing")
    if os.path.getsize(path) == 0:
        raise CannotRun(f"{what} {path} is empty")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokens_of(line):
    # Split a trailing semicolon off its word
    out = []
    for word in line.split():
        if len(word) > 1 and word.endswith(";"):
            out.extend((word[:-1], ";"))
        else:
            out.append(word)
    return out


# DEF

def def_statements(path, wanted=None):
    """Yield (section, tokens) for every statement of a DEF; section is None outside the sections.
    Sections not in wanted are skipped unread."""
    need_file(path, "DEF")
    section = None
    skipping = False
    pending = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                if line.startswith("END " + section):
                    section = None
                    skipping = False
                continue
            words = tokens_of(line)
            if not words or words[0].startswith("#"):
                continue
            if not pending and words[0] == "END":
                if section is not None and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[1:2] == ["DESIGN"]:
                    return
                raise CannotRun(f"{path}:{number}: unexpected {line.strip()!r}")
            if not pending and section is None and words[0] in SECTIONS:
                section = words[0]
                skipping = wanted is not None and section not in wanted
                continue
            pending.extend(words)
            if pending[-1] == ";":
                yield section, pending[:-1]
                pending = []
    raise CannotRun(f"{path} has no END DESIGN")


def def_units(tokens, units):
    if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        return int(tokens[3])
    return units


def row_box(tokens, sites):
    """Box of a ROW statement: ROW name site x y orient [DO nx BY ny [STEP sx sy]]."""
    site = tokens[2]
    if site not in sites:
        raise CannotRun(f"row {tokens[1]} names site {site}, which no LEF defines")
    width, height = sites[site]
    x, y = int(tokens[3]), int(tokens[4])
    columns, rows, step_x, step_y = 1, 1, 0, 0
    if "DO" in tokens:
        at = tokens.index("DO")
        columns, rows = int(tokens[at + 1]), int(tokens[at + 3])
    if "STEP" in tokens:
        at = tokens.index("STEP")
        step_x, step_y = int(tokens[at + 1]), int(tokens[at + 2])
    x_end = x + (columns - 1) * step_x + width
    y_end = y + (rows - 1) * step_y + height
    return (x, y, x_end, y_end)


def core_box(rows):
    if not rows:
        raise CannotRun("the DEF has no ROW statements, so the core is unknown")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def generated_via(tokens, units=1):
    """Shapes {layer: [boxes]} of a DEF VIARULE via or a RECT/POLYGON via, tokens after its name."""
    shapes = {}
    if "VIARULE" in tokens:
        def numbers(key, count, default):
            if key not in tokens:
                return default
            at = tokens.index(key)
            return [int(word) for word in tokens[at + 1:at + 1 + count]]
        at = tokens.index("LAYERS")
        bottom, cut, top = tokens[at + 1:at + 4]
        cut_w, cut_h = numbers("CUTSIZE", 2, None)
        space_x, space_y = numbers("CUTSPACING", 2, None)
        bot_x, bot_y, top_x, top_y = numbers("ENCLOSURE", 4, None)
        rows, columns = numbers("ROWCOL", 2, [1, 1])
        origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
        off_bx, off_by, off_tx, off_ty = numbers("OFFSET", 4, [0, 0, 0, 0])
        width = columns * cut_w + (columns - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        half_w, half_h = width // 2, height // 2
        shapes[bottom] = [(origin_x + off_bx - half_w - bot_x, origin_y + off_by - half_h - bot_y,
                           origin_x + off_bx + half_w + bot_x, origin_y + off_by + half_h + bot_y)]
        shapes[top] = [(origin_x + off_tx - half_w - top_x, origin_y + off_ty - half_h - top_y,
                        origin_x + off_tx + half_w + top_x, origin_y + off_ty + half_h + top_y)]
        shapes[cut] = []
        for row in range(rows):
            for column in range(columns):
                x = origin_x - half_w + column * (cut_w + space_x)
                y = origin_y - half_h + row * (cut_h + space_y)
                shapes[cut].append((x, y, x + cut_w, y + cut_h))
        return shapes
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            values = [int(v) for v in tokens[index + 3:index + 11] if v not in "()"]
            if tokens[index + 3] == "+":
                raise CannotRun(f"via rectangle with a mask is not read: {' '.join(tokens[index:index + 12])}")
            shapes.setdefault(layer, []).append(tuple(values[:4]))
            index += 11
        elif word == "+" and tokens[index + 1] == "POLYGON":
            layer = tokens[index + 2]
            end = index + 3
            points = []
            while end < len(tokens) and tokens[end] == "(":
                points.append((int(tokens[end + 1]), int(tokens[end + 2])))
                end += 4
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
            index = end
        else:
            raise CannotRun(f"via statement word {word!r} is not read: {' '.join(tokens[:12])}")
    return shapes


# LEF

def read_lef(paths):
    """Layers, vias, sites and macros of a list of LEF files, in database units of 1/1000 um."""
    lef = {"layers": {}, "layer_order": [], "vias": {}, "sites": {}, "macros": {}}
    for path in paths:
        need_file(path, "LEF")
        with open_text(path) as handle:
            lines = handle.read().splitlines()
        read_lef_lines(path, lines, lef)
    return lef


def um(value):
    return int(round(float(value) * 1000))


def read_lef_lines(path, lines, lef):
    index = 0
    while index < len(lines):
        words = tokens_of(lines[index].split("#")[0])
        index += 1
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            _, index = block(lines, index, "PROPERTYDEFINITIONS", path)
        elif words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            body, index = block(lines, index, name, path)
            lef["layers"][name] = lef_layer(body)
            if name not in lef["layer_order"]:
                lef["layer_order"].append(name)
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            body, index = block(lines, index, name, path)
            lef["vias"][name] = lef_via(body)
        elif words[0] == "VIARULE":
            _, index = block(lines, index, words[1], path)
        elif words[0] == "SITE":
            name = words[1]
            body, index = block(lines, index, name, path)
            for line in body:
                parts = tokens_of(line)
                if parts[:1] == ["SIZE"]:
                    lef["sites"][name] = (um(parts[1]), um(parts[3]))
        elif words[0] == "MACRO":
            name = words[1]
            body, index = block(lines, index, name, path)
            lef["macros"][name] = lef_macro(body)


def block(lines, index, name, path):
    body = []
    while index < len(lines):
        words = tokens_of(lines[index].split("#")[0])
        index += 1
        if words[:2] == ["END", name]:
            return body, index
        body.append(lines[index - 1])
    raise CannotRun(f"{path}: {name} has no END")


def lef_layer(body):
    layer = {"type": None, "direction": None, "pitch": None, "width": None, "spacing": None, "table": None}
    text = "\n".join(line.split("#")[0] for line in body)
    text = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", text, flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key == "TYPE":
            layer["type"] = words[1]
        elif key == "DIRECTION":
            layer["direction"] = words[1]
        elif key == "PITCH":
            layer["pitch"] = um(words[1])
        elif key == "WIDTH" and len(words) == 2:
            layer["width"] = um(words[1])
        elif key == "SPACING" and len(words) == 2:
            layer["spacing"] = um(words[1])
        elif key == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
            # Rows of (width, spacings by run length); the run lengths precede the first WIDTH
            at = words.index("WIDTH")
            lengths = [um(w) for w in words[2:at]]
            rows = []
            while at < len(words):
                nxt = at + 2 + len(lengths)
                rows.append((um(words[at + 1]), [um(w) for w in words[at + 2:nxt]]))
                at = nxt
            layer["table"] = (lengths, rows)
    return layer


def lef_via(body):
    shapes = {}
    layer = None
    for line in body:
        words = tokens_of(line.split("#")[0])
        if words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[:1] in (["RECT"], ["POLYGON"]):
            values = [um(w) for w in words[1:] if w != ";" and not w.startswith("MASK")]
            xs, ys = values[0::2], values[1::2]
            shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
    return shapes


def lef_macro(body):
    macro = {"class": None, "size": None, "layers": set()}
    for line in body:
        words = tokens_of(line.split("#")[0])
        if words[:1] == ["CLASS"]:
            macro["class"] = " ".join(w for w in words[1:] if w != ";")
        elif words[:1] == ["SIZE"]:
            macro["size"] = (um(words[1]), um(words[3]))
        elif words[:1] == ["LAYER"]:
            macro["layers"].add(words[1])
    return macro


def spacing_to(layer, width, run_length=0):
    """Least spacing from a shape of the given width to any wire beside it along run_length."""
    if layer["table"]:
        lengths, rows = layer["table"]
        column = 0
        for index, length in enumerate(lengths):
            if index == 0 or run_length > length:
                column = index
        chosen = rows[0][1][column]
        for index, (row_width, spacings) in enumerate(rows):
            if index == 0 or width > row_width:
                chosen = spacings[column]
        return max(chosen, layer["spacing"] or 0)
    if layer["spacing"] is None:
        raise CannotRun("layer has neither SPACING nor SPACINGTABLE")
    return layer["spacing"]


# DEF routing

ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def read_point(tokens, index, last):
    """Point ( x y [ext] ) at tokens[index]; '*' repeats the last value. Returns (x, y, ext), next index."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise CannotRun(f"point not read: {' '.join(tokens[index:close + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), close + 1


def route_items(tokens, special):
    """Yield ('wire', layer, width, p1, p2), ('via', layer, name, point), ('rect', layer, box)
    for the routing of one NETS or SPECIALNETS statement."""
    index = 0
    count = len(tokens)
    routing = False
    layer = None
    width = 0
    last = None
    while index < count:
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1]
            if key in ROUTE_START:
                index += 3 if key == "SHIELD" else 2
                routing = True
                layer = tokens[index]
                index += 1
                if special:
                    width = int(tokens[index])
                    index += 1
                last = None
            elif routing and key in ("SHAPE", "STYLE"):
                index += 3
            elif key == "RECT" and special:
                layer = tokens[index + 2]
                a, after = read_point(tokens, index + 3, (0, 0))
                b, after = read_point(tokens, after, a)
                yield ("rect", layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
                routing = False
                index = after
            elif key == "POLYGON" and special:
                layer = tokens[index + 2]
                after = index + 3
                points = []
                while after < count and tokens[after] == "(":
                    point, after = read_point(tokens, after, points[-1] if points else (0, 0))
                    points.append(point)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                yield ("rect", layer, (min(xs), min(ys), max(xs), max(ys)))
                routing = False
                index = after
            elif key == "VIA" and special:
                name = tokens[index + 2]
                after = index + 3
                if tokens[after] in ORIENTS:
                    if tokens[after] != "N":
                        raise CannotRun(f"turned via {name} {tokens[after]} is not read")
                    after += 1
                while after < count and tokens[after] == "(":
                    point, after = read_point(tokens, after, (0, 0))
                    yield ("via", None, name, point)
                routing = False
                index = after
            else:
                routing = False
                index += 2
        elif not routing:
            index += 1
        elif word == "NEW":
            layer = tokens[index + 1]
            index += 2
            if special:
                width = int(tokens[index])
                index += 1
            last = None
        elif word == "(":
            point, index = read_point(tokens, index, last or (0, 0))
            if last is not None and (point[0], point[1]) != (last[0], last[1]):
                yield ("wire", layer, width, last, point)
            last = point
        elif word == "RECT":
            offset = [int(v) for v in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                raise CannotRun(f"patch not read: {' '.join(tokens[index:index + 7])}")
            yield ("rect", layer, (last[0] + offset[0], last[1] + offset[1], last[0] + offset[2], last[1] + offset[3]))
            index += 7
        elif word == "VIRTUAL":
            point, index = read_point(tokens, index + 1, last or (0, 0))
            last = point
        elif word in ("MASK", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "DO":
            raise CannotRun(f"via array (DO ... BY ...) is not read: {' '.join(tokens[index - 1:index + 7])}")
        elif word in ORIENTS:
            if word != "N":
                raise CannotRun(f"turned via {tokens[index - 1]} {word} is not read")
            index += 1
        elif re.fullmatch(r"-?\d+", word):
            raise CannotRun(f"number {word} out of place in routing near {' '.join(tokens[max(0, index - 4):index + 4])}")
        else:
            if last is None:
                raise CannotRun(f"via {word} without a point")
            yield ("via", layer, word, last)
            index += 1


def wire_box(layer_width, p1, p2, special):
    """Box of a path segment: special wires end flush at their points, regular wires half a width beyond."""
    half = layer_width // 2
    extend1 = 0 if special else (half if p1[2] is None else p1[2])
    extend2 = 0 if special else (half if p2[2] is None else p2[2])
    (x1, y1), (x2, y2) = sorted([(p1[0], p1[1]), (p2[0], p2[1])])
    if y1 == y2:
        low, high = (extend1, extend2) if (x1, y1) == (p1[0], p1[1]) else (extend2, extend1)
        return (x1 - low, y1 - half, x2 + high, y1 + half)
    if x1 == x2:
        low, high = (extend1, extend2) if (x1, y1) == (p1[0], p1[1]) else (extend2, extend1)
        return (x1 - half, y1 - low, x1 + half, y2 + high)
    raise CannotRun(f"diagonal wire {p1} {p2} is not read")


# DEF pins

def die_box(tokens):
    """Box of a DIEAREA statement; a polygon gives its bounding box."""
    values = [int(word) for word in tokens[1:] if word not in ("(", ")")]
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_box(box, origin, orient):
    """A pin shape's box, given about the pin's origin, turned and moved into place."""
    x1, y1, x2, y2 = box
    turned = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
              "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1)}
    if orient not in turned:
        raise CannotRun(f"pin orientation {orient} not read")
    a, b, c, d = turned[orient]
    return (a + origin[0], b + origin[1], c + origin[0], d + origin[1])


def def_pins(path):
    """Die box and {pin: {net, direction, use, order, shapes [(layer, box)]}} of a DEF, in database units."""
    die = None
    units = None
    pins = {}
    for section, tokens in def_statements(path, wanted={"PINS"}):
        if section is None:
            units = def_units(tokens, units)
            if tokens[0] == "DIEAREA":
                die = die_box(tokens)
            continue
        if section != "PINS" or tokens[0] != "-":
            continue
        name = tokens[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "order": len(pins), "shapes": []}
        ports = [[]]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if word != "+":
                index += 1
                continue
            if following == "NET":
                pin["net"] = tokens[index + 2]
            elif following == "DIRECTION":
                pin["direction"] = tokens[index + 2]
            elif following == "USE":
                pin["use"] = tokens[index + 2]
            elif following == "PORT":
                if ports[-1]:
                    ports.append([])
            elif following == "LAYER":
                at = tokens.index("(", index)
                values = [int(v) for v in tokens[at:at + 8] if v not in ("(", ")")]
                ports[-1].append(("shape", tokens[index + 2], tuple(values)))
            elif following in ("PLACED", "FIXED", "COVER"):
                at = tokens.index("(", index)
                ports[-1].append(("place", (int(tokens[at + 1]), int(tokens[at + 2])), tokens[at + 4]))
            elif following in ("POLYGON", "VIA"):
                raise CannotRun(f"pin {name}: {following} shapes are not read")
            index += 2
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                if any(item[0] == "shape" for item in port):
                    raise CannotRun(f"pin {name} has a port with {len(places)} placements")
                continue
            _, origin, orient = places[0]
            for item in port:
                if item[0] == "shape":
                    pin["shapes"].append((item[1], placed_box(item[2], origin, orient)))
        pins[name] = pin
    if die is None:
        raise CannotRun(f"{path} has no DIEAREA")
    if units is None:
        raise CannotRun(f"{path} has no UNITS")
    return die, units, pins


def pin_side(box, die):
    """Edge of the die that a pin shape touches, or None for a shape inside."""
    sides = [side for side, touches in (("north", box[3] == die[3]), ("south", box[1] == die[1]),
                                        ("west", box[0] == die[0]), ("east", box[2] == die[2])) if touches]
    if len(sides) > 1:
        raise CannotRun(f"a pin shape at {box} touches the {' and '.join(sides)} edges")
    return sides[0] if sides else None
