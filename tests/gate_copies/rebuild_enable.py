#!/usr/bin/env python3
# Rebuilt enable of one clock gate copy

import argparse
import re
import sys

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")

# Rebuilt cells by gate: its complement, which the added inverter makes equal,
# and the complement of its dual, which it does not
REBUILT = {
    "AND2": ("NAND2x1", "NOR2x1"),
    "AND3": ("NAND3x1", "NOR3x1"),
    "NAND2": ("AND2x2", "OR2x2"),
    "NAND3": ("AND3x1", "OR3x1"),
    "NOR2": ("OR2x2", "AND2x2"),
    "NOR3": ("OR3x1", "AND3x1"),
    "OR2": ("NOR2x1", "NAND2x1"),
    "OR3": ("NOR3x1", "NAND3x1"),
}


def say(text):
    print(f"rebuild enable: {text}")


def count(inverters):
    return "1 inverter" if inverters == 1 else f"{inverters} inverters"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--copy", required=True, help="the clock gate copy whose enable is rebuilt")
    parser.add_argument("--pin", default="ENA")
    parser.add_argument("--function", choices=("equal", "wrong"), required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Index the instances and the nets that their Y pins drive
    instances = {}
    drivers = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        name = name[1:] if name.startswith("\\") else name
        instances[name] = (master, pins, match)
        if "Y" in pins:
            drivers[pins["Y"]] = name
    if options.copy not in instances:
        say(f"FAILED, no instance {options.copy}")
        sys.exit(1)

    # Walk back through buffers and inverters to the gate
    master, pins, copy = instances[options.copy]
    net = pins[options.pin]
    inversions = 0
    while net in drivers and PASSING.match(instances[drivers[net]][0]):
        driver = instances[drivers[net]]
        inversions += driver[0].startswith(("INV", "CKINV"))
        net = driver[1]["A"]
    if net not in drivers:
        say(f"FAILED, {options.pin} of {options.copy} is not driven by a gate")
        sys.exit(1)
    gate = drivers[net]
    gate_master, gate_pins, _ = instances[gate]
    base = re.match(r"([A-Z]+\d)x", gate_master)
    if not base or base.group(1) not in REBUILT:
        say(f"FAILED, {gate} is {gate_master}, which has no rebuilt form here")
        sys.exit(1)
    suffix = gate_master[gate_master.index("_ASAP7"):]
    cell = REBUILT[base.group(1)][0 if options.function == "equal" else 1] + suffix
    inverter = "INVx2" + suffix

    # Feed the copy alone from the new cell and one or two inverters
    inputs = {pin: net for pin, net in gate_pins.items() if pin != "Y"}
    nets = [f"rebuilt_enable_{index}" for index in range(2 + inversions % 2)]
    lines = [f" wire {net};\n" for net in nets]
    connections = ", ".join(f".{pin}({net})" for pin, net in inputs.items())
    lines.append(f" {cell} rebuilt_enable_gate ({connections}, .Y({nets[0]}));\n")
    for index in range(1, len(nets)):
        lines.append(f" {inverter} rebuilt_enable_inverter{'_second' if index == 2 else ''} "
                     f"(.A({nets[index - 1]}), .Y({nets[index]}));\n")
    statement = copy.group(0)
    rewired = re.sub(rf"\.{options.pin}\s*\([^)]*\)", f".{options.pin}({nets[-1]})", statement, count=1)
    with open(options.output, "w") as handle:
        handle.write(text[:copy.start()] + "".join(lines) + rewired + text[copy.end():])
    say(f"{options.pin} of {options.copy} came from {gate} ({gate_master}) through {count(inversions)}")
    say(f"{options.pin} of {options.copy} now comes from {cell} and {count(len(nets) - 1)}, "
        f"{'the same function' if options.function == 'equal' else 'another function'}, in {options.output}")


if __name__ == "__main__":
    main()
