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


def plant_fault(text):
    flop_inputs = {}
    candidates = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if re.match(r"^(SDFH|DFFH)\w*_ASAP7", master) and "D" in pins:
            flop_inputs[pins["D"]] = name
        if re.match(r"^XOR2x\d_ASAP7", master) and "Y" in pins:
            candidates.append((match.start(1), master, name, pins["Y"]))

    # Turn the first XOR gate that loads a flip-flop into an XNOR gate
    for start, master, name, output in candidates:
        if output in flop_inputs:
            changed = master.replace("XOR2", "XNOR2")
            print(f"equiv: planted fault: {name} changed from {master} to {changed}, its output {output} loads {flop_inputs[output]}")
            return text[:start] + changed + text[start + len(master):]
    fail("found no XOR gate that loads a flip-flop, so no fault was planted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--plant", action="store_true")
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
        text = plant_fault(text)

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
