# Spoiled netlists for the scan check's self-test

import argparse
import re
import sys


def chain_cells(table):
    cells = {}
    for line in open(table).read().splitlines()[1:]:
        chain, position, name = line.split()[:3]
        cells.setdefault(int(chain), []).append(name)
    return cells


def cell_at(cells, chain, share):
    names = [name for name in cells[chain] if "scan_lockup" not in name]
    return names[int(share * len(names))]


def instance_span(text, name):
    match = re.search(r"\s" + re.escape("\\" + name if not re.fullmatch(r"\w+", name) else name) + r"\s+\(", text)
    if not match:
        sys.exit(f"spoil: {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)", text[start:end], re.S)
    return start + match.start(1), start + match.end(1), match.group(1)


def replace_pin(text, name, pin, net):
    start, end, _ = pin_net(text, name, pin)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("fault", choices=["cut", "swap", "scan-enable"])
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = chain_cells(args.table)

    # Cut chain 3 in the middle: the scan input of its middle flop goes to an undriven net
    if args.fault == "cut":
        name = cell_at(cells, 3, 0.5)
        text = replace_pin(text, name, "SI", "scan_selftest_open")
        text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_selftest_open;\1", text, count=1)
        print(f"spoil: chain 3 cut at the scan input of {name}")

    # Swap the places of two flops near the head of chain 4 and the tail of chain 9 by exchanging their scan inputs
    elif args.fault == "swap":
        first = cell_at(cells, 4, 0.05)
        second = cell_at(cells, 9, 0.8)
        _, _, first_net = pin_net(text, first, "SI")
        _, _, second_net = pin_net(text, second, "SI")
        text = replace_pin(text, first, "SI", second_net)
        text = replace_pin(text, second, "SI", first_net)
        print(f"spoil: {first} (chain 4) and {second} (chain 9) swap scan inputs")

    # Hold one flop of chain 6 out of shift, which leaves the netlist's connections whole
    else:
        name = cell_at(cells, 6, 0.4)
        text = replace_pin(text, name, "SE", "1'b0")
        print(f"spoil: scan enable of {name} (chain 6) tied low")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
