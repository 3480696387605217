#!/usr/bin/env python3
# Scan chain lengths of a level

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\s+|.", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^SDFH")
CONSTANT = "constant"

name = "scan"


def note(text):
    print(f"{name}: {text}")
    sys.stdout.flush()


def fail(text):
    print(f"{name}: FAIL, {text}")
    sys.exit(1)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


# Read the output pins of every module in the cell models
def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            pins = set()
            for statement in re.finditer(r"\boutput\b(.*?)(?:;|\)\s*;)", body.group(2), re.S):
                for item in statement.group(1).split(","):
                    if re.search(r"\b(input|inout)\b", item):
                        break
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                    words = [word for word in words if word not in ("reg", "wire", "logic", "signed")]
                    if words:
                        pins.add(words[-1])
            outputs[body.group(1)] = pins
    return outputs


class Module:
    def __init__(self, title):
        self.name = title
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        self.assigns = {}

    def bits(self, signal, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{signal}[{index}]" for index in range(high, low + step, step)]
        if signal in self.ranges:
            return self.bits(signal, self.ranges[signal])
        return [signal]

    def port_bits(self, port):
        return list(reversed(self.bits(port)))


def parse_expression(module, stream, position):
    # Expand one connection into its bits, most significant first
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            part, position = parse_expression(module, stream, position)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [CONSTANT] * width, position + 1
    if stream[position + 1] == "[":
        high = int(stream[position + 2])
        if stream[position + 3] == ":":
            low = int(stream[position + 4])
            return module.bits(token, (high, low)), position + 6
        return [f"{token}[{high}]"], position + 4
    return module.bits(token), position + 1


def parse_netlist(path, wanted):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    try:
        return read_module(path, stream, wanted)
    except (IndexError, ValueError):
        fail(f"{path} not read, a statement is cut off or not understood")


def read_module(path, stream, wanted):
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1])
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in DECLARATIONS:
                position += 1
                select = None
                if stream[position] == "[":
                    select = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        signal = stream[position]
                        if select is not None:
                            module.ranges[signal] = select
                        if keyword == "input":
                            module.inputs.update(module.bits(signal))
                        elif keyword == "output":
                            module.outputs.add(signal)
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = parse_expression(module, stream, position + 1)
                right, position = parse_expression(module, stream, position + 1)
                for target, source in zip(left, right):
                    module.assigns[target] = source
                position += 1
            else:
                master, instance = stream[position], stream[position + 1]
                if instance == "#":
                    fail(f"{path}: parameterized instance of {master} not read")
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1]
                    position += 3
                    bits = []
                    if stream[position] != ")":
                        bits, position = parse_expression(module, stream, position)
                    pins[pin] = list(reversed(bits))
                    position += 1
                module.instances[instance] = (master, pins)
                position += 2
        modules[module.name] = module
        position += 1
    if wanted not in modules:
        fail(f"{path} holds no module {wanted}")
    return modules[wanted]


def read_report(path, chains):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if header[:5] != ["chain", "clock", "length", "scan_in", "scan_out"]:
        fail(f"{path}: no header of chain, clock, length, scan_in and scan_out")
    report = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: line not read: {line!r}")
        chain = int(fields[0])
        if fields[3] != f"scan_in[{chain}]" or fields[4] != f"scan_out[{chain}]":
            fail(f"{path}: chain {chain} runs from {fields[3]} to {fields[4]}")
        if int(fields[2]) < 1:
            fail(f"{path}: chain {chain} has length {fields[2]}")
        report[chain] = (fields[1], int(fields[2]))
    if sorted(report) != list(range(chains)):
        fail(f"{path} lists chains {sorted(report)}, {chains} wanted")
    return report


# Follow a chain from its scan_out port back to its scan_in port, counting
# scan flip-flops and inverters and taking each block chain whole
def trace(module, chain, blocks):
    flops = 0
    inverters = 0
    passed = []
    start = f"scan_in[{chain}]" if "scan_in" in module.ranges else "scan_in"
    net = module.port_bits("scan_out")[chain]
    for _ in range(len(module.instances) + len(module.assigns) + 2):
        if net == start:
            return flops, inverters, passed
        if net in module.inputs:
            fail(f"chain {chain} starts at input {net}, not at {start}")
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in module.drivers:
            fail(f"chain {chain}: net {net} has no driver")
        instance, pin, bit = module.drivers[net]
        master, pins = module.instances[instance]
        if FLOP.match(master) and pin == "QN":
            flops += 1
            source = pins.get("SI", [])
        elif master in blocks and pin == "scan_out":
            passed.append((instance, bit))
            source = pins.get("scan_in", [])[bit:bit + 1]
        elif PASSING.match(master) and pin == "Y":
            inverters += 1 if INVERTING.match(master) else 0
            source = pins.get("A", [])
        else:
            fail(f"chain {chain} passes through pin {pin} of {instance} ({master})")
        if len(source) != 1 or source[0] == CONSTANT:
            fail(f"chain {chain}: the scan input of {instance} ({master}) is not one net")
        net = source[0]
    fail(f"chain {chain} loops back on itself at {net}")


def index_drivers(module, outputs):
    for instance, (master, pins) in module.instances.items():
        if master not in outputs:
            fail(f"no model of {master} ({instance})")
        for pin in outputs[master] & pins.keys():
            for bit, net in enumerate(pins[pin]):
                if net in module.drivers:
                    fail(f"net {net} is driven by {instance} and {module.drivers[net][0]}")
                module.drivers[net] = (instance, pin, bit)


def main():
    global name
    parser = argparse.ArgumentParser(description="scan chain lengths of a level")
    parser.add_argument("--name", default="scan")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching report of the level")
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "CHAINS"), help="a block and its stitching report")
    parser.add_argument("--models", nargs="*", action="extend", default=[])
    parser.add_argument("--out", required=True, help="simulator arguments written here")
    options = parser.parse_args()
    name = options.name

    outputs = model_outputs(options.models)

    # Trace each block's own chains against its report
    blocks = {}
    for title, netlist, chains in options.block:
        module = parse_netlist(netlist, title)
        index_drivers(module, outputs)
        outputs[title] = module.outputs
        count = len(module.port_bits("scan_out"))
        report = read_report(chains, count)
        traced = []
        for chain in range(count):
            flops, inverters, passed = trace(module, chain, {})
            if flops != report[chain][1]:
                fail(f"{title} chain {chain}: {flops} flip-flops in {netlist}, {report[chain][1]} in {chains}")
            traced.append((report[chain][1], inverters))
        blocks[title] = {"traced": traced, "longest": max(length for _, length in report.values())}
        note(f"{title}: {count} chains of {', '.join(str(length) for length, _ in traced)} flip-flops")

    module = parse_netlist(options.netlist, options.top)
    index_drivers(module, outputs)
    count = len(module.port_bits("scan_out"))
    report = read_report(options.chains, count)

    # The stitching counts every block chain at its block's longest chain, so
    # the report gives the level's own flip-flops and the number of block
    # chains, and each block's report gives the exact length of each
    arguments = []
    for chain in range(count):
        flops, inverters, passed = trace(module, chain, blocks)
        masters = [module.instances[instance][0] for instance, _ in passed]
        counted = flops + sum(blocks[master]["longest"] for master in masters)
        clock, reported = report[chain]
        if counted != reported:
            fail(f"chain {chain}: {flops} flip-flops and {len(passed)} block chains in {options.netlist} "
                 f"count {counted}, {reported} in {options.chains}")
        length = reported
        for (instance, bit), master in zip(passed, masters):
            block_length, block_inverters = blocks[master]["traced"][bit]
            length += block_length - blocks[master]["longest"]
            inverters += block_inverters
        arguments.append(f"+chain_length{chain}={length} +chain_inverters{chain}={inverters}")
        through = f" and block chains {', '.join(f'{instance}.{bit}' for instance, bit in reversed(passed))}" if passed else ""
        note(f"chain {chain} on {clock}: {flops} flip-flops{through}, {length} in all")

    with open(options.out, "w") as handle:
        handle.write("\n".join(arguments) + "\n")


if __name__ == "__main__":
    main()
