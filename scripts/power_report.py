#!/usr/bin/env python3
# Workload power by group and unit
#
# Reads a sign-off run's per-instance power table and activity, and the final DEF. Groups: macros (the
# Liberty's power plus the specification's active power per macro), registers, the clock network (tree
# buffers and clock gates) and logic. A register counts as gated when a clock gate lies between it and the
# clock port. Each clock gate's duty is its output's toggle rate over its clock's.
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_cells import attribute, read_def  # noqa: E402

MACRO_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 2.0}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def group_of(instance, cell, unit):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG") or unit == "clock tree":
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="a sign-off run's folder for the block (holds power/ and activity/)")
    parser.add_argument("def_file", help="the final DEF that the run judged")
    args = parser.parse_args()

    # Read the per-instance power
    table = os.path.join(args.signoff_dir, "power", "instances.tsv")
    print(f"power_report: reading {table}")
    power = {}
    with open(table) as handle:
        header = handle.readline().split()
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_report: {table} has the columns {header}")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    if not power:
        raise SystemExit(f"power_report: {table} lists no instance")

    # Read the activity of the clock gates' outputs and the clocks
    activity_file = os.path.join(args.signoff_dir, "activity", "activity.tcl")
    rates = {}
    for line in open(activity_file):
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    core_rate = rates.get("clk_core")
    if not core_rate:
        raise SystemExit(f"power_report: {activity_file} has no activity for clk_core")

    # Attribute every cell to its unit and sum by group
    print(f"power_report: reading {args.def_file}")
    unit, components = attribute(args.def_file)
    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = 0
    for name, found in unit.items():
        key = name.replace("\\", "")
        if key not in power:
            missing += 1
            continue
        cell, _, _, _, total = power[key]
        group = group_of(name, cell, found)
        total_mw = total * 1e3 + MACRO_MW.get(cell, 0.0)
        groups[group][0] += 1
        groups[group][1] += total_mw
        units[found][group] += total_mw
    if missing:
        raise SystemExit(f"power_report: {missing} instances of the DEF have no power in {table}")
    whole = sum(entry[1] for entry in groups.values())
    print(f"power_report: {whole:.1f} mW in all, the macros' active power of "
          f"{sum(MACRO_MW.get(components[n][0], 0.0) for n in unit):.0f} mW included")
    for group, (count, total_mw) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"power_report: {group:14s} {count:7d} instances {total_mw:8.2f} mW {100 * total_mw / whole:5.1f}%")
    print("power_report: by unit (mW): macros, registers, clock network, logic")
    for found, entry in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"power_report:   {found:20s} " + " ".join(f"{entry[g]:8.2f}" for g in
                                                         ("macros", "registers", "clock network", "logic")))

    # Find the clock gate above each register
    _, nets = read_def(args.def_file)
    driver = {}
    clock_net_of = {}
    for net, use, members in nets:
        drivers = [member for member, pin in members if pin in OUTPUTS]
        for member, pin in members:
            if pin in ("CLK", "clk"):
                clock_net_of[member] = net
        if len(drivers) == 1:
            driver[net] = drivers[0]
    input_net = {}
    for net, use, members in nets:
        for member, pin in members:
            if pin in ("A", "CLK") and member in unit and not REGISTER.match(components[member][0]):
                input_net.setdefault(member, net)

    def gate_above(register):
        net = clock_net_of.get(register)
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if components[source][0].startswith("ICG"):
                return source
            net = input_net.get(source)
        return None

    registers = [name for name in unit if REGISTER.match(components[name][0])]
    gated = collections.Counter()
    total = collections.Counter()
    duty = {}
    for name in registers:
        gate = gate_above(name)
        total[unit[name]] += 1
        if gate is not None:
            gated[unit[name]] += 1
            duty.setdefault(gate, rates.get(gate.replace("\\", "") + ".GCLK", 0.0) / core_rate)
    print(f"power_report: {sum(gated.values())} of {len(registers)} registers "
          f"({100 * sum(gated.values()) / len(registers):.1f}%) lie behind a clock gate")
    for found in sorted(total, key=lambda u: -total[u]):
        print(f"power_report:   {found:20s} {gated[found]:6d} of {total[found]:6d} gated")
    print("power_report: clock gates open in more than 10% of the workload's cycles:")
    for gate, share in sorted(duty.items(), key=lambda item: -item[1]):
        if share > 0.10:
            print(f"power_report:   {gate.replace(chr(92), '')} {100 * share:.1f}%")
    macros = [name for name in unit if components[name][0].startswith("fakeram")]
    macro_duty = []
    for name in macros:
        gate = gate_above(name)
        macro_duty.append(rates.get(gate.replace("\\", "") + ".GCLK", 0.0) / core_rate if gate else 1.0)
    ungated = sum(1 for name in macros if gate_above(name) is None)
    print(f"power_report: {len(macros) - ungated} of {len(macros)} macros lie behind a clock gate, clocked in "
          f"{100 * sum(macro_duty) / len(macro_duty):.2f}% of the cycles on average")

if __name__ == "__main__":
    main()
