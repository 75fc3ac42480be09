#!/usr/bin/env python3
# Seven-layer technology LEF

import re
import sys

# V9 and the Pad layer sit on M9, so they go with it; the router refuses a cut layer without vias.
DROPPED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}


def blocks(text):
    """Split a LEF into top-level statements, each LAYER, VIA or VIARULE block kept whole."""
    lines = text.splitlines(keepends=True)
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(LAYER|VIARULE|VIA)\s+(\S+)", line)
        if match:
            kind, name = match.groups()
            end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
            body = [line]
            index += 1
            while index < len(lines):
                body.append(lines[index])
                if end.match(lines[index]):
                    break
                index += 1
            if not end.match(body[-1]):
                sys.exit(f"tech_lef: {kind} {name} has no END")
            out.append((kind, name, "".join(body)))
        else:
            out.append((None, None, line))
        index += 1
    return out


def layers_named(body):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, flags=re.MULTILINE))


def main():
    source, target = sys.argv[1], sys.argv[2]
    kept = []
    removed = []
    for kind, name, body in blocks(open(source).read()):
        if kind == "LAYER" and name in DROPPED_LAYERS:
            removed.append(f"layer {name}")
            continue
        if kind in ("VIA", "VIARULE") and layers_named(body) & DROPPED_LAYERS:
            removed.append(f"{kind.lower()} {name}")
            continue
        kept.append(body)
    result = "".join(kept)
    for layer in DROPPED_LAYERS:
        if re.search(r"\b" + layer + r"\b", result):
            sys.exit(f"tech_lef: {layer} is still named after the cut")
    with open(target, "w") as handle:
        handle.write(result)
    print(f"tech_lef: removed {', '.join(removed)}")
    print(f"tech_lef: wrote {target}")


if __name__ == "__main__":
    main()
