# Scan chain walk on a gate-level netlist

import argparse
import re
import sys
import time

CHAIN_COUNT = 16
RING_CHAIN = 15
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_directions(model_files):
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]", match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"scan: no module in {path}")
    body = module.group(3)
    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if head:
            if head.group(1) in ("input", "output"):
                for name in head.group(5).split(","):
                    ports[strip_name(name)] = (head.group(1), head.group(2) and (int(head.group(3)), int(head.group(4))))
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((strip_name(left), strip_name(right)))
            continue
        cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            sys.exit(f"scan: unparsed netlist statement: {statement[:120]}")
        pins = {pin: strip_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", cell.group(3))}
        instances.append((cell.group(1), strip_name(cell.group(2)), pins))
    return module.group(1), ports, instances, assigns


def port_bits(ports, direction):
    bits = set()
    for name, (kind, width) in ports.items():
        if kind != direction:
            continue
        if width:
            high, low = width
            bits.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    # Read the cell views and the netlist
    start = time.time()
    outputs = read_directions(args.models)
    top, ports, instances, assigns = read_netlist(args.netlist)
    print(f"scan: {top} has {len(instances)} cells, read in {time.time() - start:.1f} s", flush=True)
    missing = sorted({master for master, _, _ in instances if master not in outputs})
    if missing:
        sys.exit(f"scan: FAIL no model for {', '.join(missing)}")

    # Index drivers and loads of every net
    driver = {}
    loads = {}
    cells = {}
    for master, name, pins in instances:
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        driver[left] = ("assign", right)
        loads.setdefault(right, []).append(("assign", left))
    inputs = port_bits(ports, "input")

    # Trace a clock pin back through the tree to its port
    clock_of = {}

    def clock_root(net):
        path = []
        while net not in clock_of:
            path.append(net)
            if net in inputs:
                clock_of[net] = net
                break
            if net not in driver:
                clock_of[net] = "undriven"
                break
            name, pin = driver[net]
            if name == "assign":
                net = pin
                continue
            master, pins = cells[name]
            if PASS_THROUGH.match(master):
                net = pins.get("A")
            elif master.startswith("ICG"):
                net = pins.get("CLK")
            else:
                clock_of[net] = f"logic ({name})"
                break
            if net is None:
                clock_of[path[-1]] = "open"
                break
        root = clock_of[net]
        for item in path:
            clock_of[item] = root
        return root

    # Follow a net through buffers and inverters to the scan elements and ports it reaches
    def scan_next(net, polarity):
        sinks = []
        at_ports = []
        queue = [(net, polarity)]
        visited = set()
        while queue:
            net, polarity = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.startswith("scan_out["):
                at_ports.append((net, polarity))
            for name, pin in loads.get(net, []):
                if name == "assign":
                    queue.append((pin, polarity))
                    continue
                master, pins = cells[name]
                if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                    sinks.append((name, polarity))
                elif PASS_THROUGH.match(master) and pin == "A":
                    for out in outputs[master]:
                        if pins.get(out):
                            queue.append((pins[out], polarity ^ bool(INVERTING.match(master))))
        return sinks, at_ports

    # Walk each chain from its scan input to its scan output
    failures = []
    seen = {}
    chains = []
    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        port = f"scan_out[{chain}]"
        polarity = False
        elements = []
        reached = None
        while True:
            sinks, at_ports = scan_next(net, polarity)
            stray = [name for name, _ in at_ports if name != port]
            if stray:
                failures.append(f"chain {chain} reaches {', '.join(stray)}")
            if len(sinks) > 1:
                failures.append(f"chain {chain} forks after {elements[-1][0] if elements else 'scan_in'} into {', '.join(name for name, _ in sinks)}")
                break
            if not sinks:
                reached = next((p for name, p in at_ports if name == port), None)
                if reached is None and not stray:
                    failures.append(f"chain {chain} is broken after {len(elements)} cells at {elements[-1][0] if elements else 'scan_in'}")
                break
            name, polarity = sinks[0]
            if name in seen:
                failures.append(f"chain {chain} runs into {name} of chain {seen[name]}")
                break
            seen[name] = chain
            master, pins = cells[name]
            latch = master.startswith("DLL")
            elements.append((name, latch, clock_root(pins.get("CLK", ""))))
            net = pins.get("Q" if latch else "QN")
            if not net:
                failures.append(f"chain {chain} stops at {name}, whose output is open")
                break
            if not latch:
                polarity = not polarity
        flops = sum(1 for _, latch, _ in elements if not latch)
        chains.append((chain, elements, flops, reached))

        # Check the domains along the chain
        domains = "".join("L" if latch else ("R" if clock == "clk_ring" else "C" if clock == "clk_core" else "?") for _, latch, clock in elements)
        for name, latch, clock in elements:
            if clock not in ("clk_core", "clk_ring"):
                failures.append(f"chain {chain}: {name} is clocked from {clock}")
        if chain == RING_CHAIN:
            if not re.fullmatch(r"R+LC+", domains):
                failures.append(f"chain {chain} is not clk_ring flops, one lockup latch, then clk_core flops")
        elif not re.fullmatch(r"C+", domains):
            failures.append(f"chain {chain} holds other than clk_core flops")
        if elements and re.search(r"\.stage1(\[\d+\])?\$", elements[-1][0]):
            failures.append(f"chain {chain} ends on a synchronizer's first stage")
        ring = domains.count("R")
        print(f"scan: chain {chain:2d}  {flops:5d} flops  {'inverts' if reached else 'keeps polarity' if reached is not None else 'no output'}"
              f"{f'  {ring} clk_ring flops, lockup latch' if ring else ''}  head {elements[0][0] if elements else '-'}", flush=True)

    # Every scan flop and latch in exactly one chain, and the chains balanced
    scan_cells = [name for master, name, _ in instances if master.startswith(("SDFH", "DLL"))]
    outside = [name for name in scan_cells if name not in seen]
    if outside:
        failures.append(f"{len(outside)} scan cells in no chain, such as {outside[0]}")
    lengths = [flops for _, _, flops, _ in chains]
    flop_count = sum(1 for master, _, _ in instances if master.startswith("SDFH"))
    balanced = sorted({flop_count // CHAIN_COUNT, -(-flop_count // CHAIN_COUNT)})
    for chain, flops in enumerate(lengths):
        if flops not in balanced:
            failures.append(f"chain {chain} has {flops} flops, where {flop_count} flops in {CHAIN_COUNT} balanced chains give "
                            f"{' or '.join(str(n) for n in balanced)}")
    print(f"scan: {sum(lengths)} flops in {CHAIN_COUNT} chains, {len(scan_cells)} scan cells in the netlist, walk took {time.time() - start:.1f} s")

    # Write the table and the bench's expectations
    with open(args.table, "w") as table:
        table.write("chain position cell clock\n")
        for chain, elements, _, _ in chains:
            for position, (name, latch, clock) in enumerate(elements, 1):
                table.write(f"{chain} {position} {name} {'latch ' if latch else ''}{clock}\n")
    with open(args.include, "w") as include:
        include.write("// Written by tests/scan/scan_chains.py from the netlist's chains\n")
        include.write("localparam int CHAIN_LENGTH [16] = '{" + ", ".join(str(n) for n in lengths) + "};\n")
        include.write("localparam bit CHAIN_INVERTS [16] = '{" + ", ".join("1" if r else "0" for _, _, _, r in chains) + "};\n")

    for failure in failures:
        print(f"scan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("scan: every chain runs from its scan input to its scan output, and every scan cell is in one chain")


if __name__ == "__main__":
    main()
