# Netlist copy for the equivalence check

import argparse
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_[LRS]+$")
EMPTY_INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\?\S+)\s*\((\s*\..*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


SWAPS = [("INVx", "BUFx"), ("BUFx", "INVx"), ("AND2x", "OR2x"), ("OR2x", "AND2x"), ("XOR2x", "XNOR2x"), ("XNOR2x", "XOR2x")]


def plant_fault(text, port):
    drivers = {}
    masters = set(re.findall(r"^[ \t]*(\w+_ASAP7_75t_\w+)[ \t]", text, re.M))
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        output = dict(PIN.findall(body)).get("Y")
        if output is not None:
            drivers[output] = (match.start(1), master, name)

    # Give the first gate that drives a bit of the port the opposite or another function
    for bit in range(4096):
        net = f"{port}[{bit}]"
        if net not in drivers:
            continue
        start, master, name = drivers[net]
        for old, new in SWAPS:
            if master.startswith(old):
                size = re.match(r"\w+?x(\w+?)_ASAP7", master).group(1)
                suffix = master[master.index("_ASAP7"):]
                for changed in (new + size + suffix, new + "2" + suffix):
                    if changed in masters:
                        print(f"equiv: planted fault: {name} drives {net} and is changed from {master} to {changed}")
                        return text[:start] + changed + text[start + len(master):]
    fail(f"found no gate driving a bit of {port} that could be changed, so no fault was planted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--plant", metavar="PORT")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Find the top module's header
    header = re.search(r"^\s*module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{arguments.netlist} holds more than one module")
    ports = [name.strip() for name in header.group(1).split(",")]

    # Take each removed output off the port list and declare it as a wire
    for port in arguments.remove_port:
        if port not in ports:
            fail(f"port {port} is not in the port list of {arguments.top}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            fail(f"found {count} output declarations of {port}")
    new_header = f"module {arguments.top} ({', '.join(ports)});"
    start, end = header.span()
    text = text[:start] + "\n" + new_header + text[end:]

    if arguments.plant:
        text = plant_fault(text, arguments.plant)

    # Drop pinless physical cells, which have no function and no Liberty view
    kept = []
    dropped = {}
    for line in text.splitlines(keepends=True):
        match = EMPTY_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "endmodule"):
            master = match.group(1)
            if not PHYSICAL_CELLS.match(master):
                fail(f"instance {match.group(2)} of {master} has no pins and is not a physical cell")
            dropped[master] = dropped.get(master, 0) + 1
            continue
        kept.append(line)

    with open(arguments.copy, "w") as copy:
        copy.writelines(kept)

    removed = ", ".join(arguments.remove_port) or "none"
    cells = ", ".join(f"{count} {master}" for master, count in sorted(dropped.items())) or "none"
    print(f"equiv: netlist copy {arguments.copy}: ports removed {removed}; physical cells dropped {cells}")


if __name__ == "__main__":
    main()
