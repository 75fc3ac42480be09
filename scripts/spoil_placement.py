#!/usr/bin/env python3
# Spoiled copies of a placement and its constraints for the check's self-test

import re
import sys


def main():
    placed, spoiled, constraints, spoiled_constraints = sys.argv[1:5]
    text = open(placed).read()
    macro = re.search(r"^(\s*- \S+ fakeram_256x128 \+ (?:FIRM|FIXED|PLACED) \( \d+ \d+ \) )(N|FN)( ;)", text, flags=re.MULTILINE)
    if not macro:
        sys.exit("spoil: no placed fakeram_256x128 in the DEF")
    text = text[:macro.start()] + macro.group(1) + "S" + macro.group(3) + text[macro.end():]
    # Swap the places of two north-edge pins
    places = {}
    for name in ("grid_data[0]", "grid_data[1]"):
        # Stay inside the pin's own statement, which ends at its semicolon
        pin = re.search(r"^(\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(\d+ \d+)( \) N ;)", text, flags=re.MULTILINE)
        if not pin:
            sys.exit(f"spoil: no placed pin {name} in the DEF")
        places[name] = pin
    first, second = places["grid_data[0]"], places["grid_data[1]"]
    edits = sorted([(first, second.group(2)), (second, first.group(2))], key=lambda item: item[0].start(), reverse=True)
    for match, place in edits:
        text = text[:match.start(2)] + place + text[match.end(2):]
    print("spoil: swapped the places of grid_data[0] and grid_data[1]")
    # Move a buffer into the gap between two stacked 256x64 macros, four rows under the upper one
    shorts = re.findall(r"^\s*- \S+ fakeram_256x64 \+ (?:FIRM|FIXED|PLACED) \( (\d+) (\d+) \)", text, flags=re.MULTILINE)
    lows = {}
    for x, y in shorts:
        lows.setdefault(int(x), []).append(int(y))
    stacks = sorted((x, max(ys)) for x, ys in lows.items() if len(ys) > 1)
    if not stacks:
        sys.exit("spoil: no two stacked fakeram_256x64 macros in the DEF")
    gap_x, upper_y = stacks[0]
    cell = re.search(r"^(\s*- (\S+) BUF\S* \+ PLACED \( )(\d+ \d+)( \) \S+ ;)", text, flags=re.MULTILINE)
    if not cell:
        sys.exit("spoil: no placed buffer in the DEF")
    text = text[:cell.start(3)] + f"{gap_x + 5000} {upper_y - 1080}" + text[cell.end(3):]
    print(f"spoil: moved {cell.group(2)} into the gap under the macro at ({gap_x} {upper_y})")
    open(spoiled, "w").write(text)
    print(f"spoil: turned{macro.group(1).split('+')[0].strip()[1:]} to S in {spoiled}")

    sdc = open(constraints).read()
    sdc += "\n# Spoiled: a bound on a register that does not exist\nset_max_delay 100 -to [get_cells u_no_such_unit.q_reg*]\n"
    open(spoiled_constraints, "w").write(sdc)
    print(f"spoil: added a dead name to {spoiled_constraints}")


if __name__ == "__main__":
    main()
