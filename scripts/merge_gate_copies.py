#!/usr/bin/env python3
# Clock gate copy merge

import argparse
import functools
import gzip
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\s+|.", re.S)
COPY_NAME = re.compile(r"^(.*)_(\d+)$")
CONE_MODULE = "enable_cone"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def note(text):
    print(f"gate copies: {text}")
    sys.stdout.flush()


def fail(text):
    print(f"gate copies: FAILED, {text}")
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else re.sub(r"\s+", "", name)


def pin_count(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


@functools.lru_cache(maxsize=None)
def parse_function(function):
    """A Liberty expression as nested tuples of operators, pin names and constants."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)

    def primary(index):
        word = tokens[index]
        if word == "!":
            value, index = primary(index + 1)
            return ("not", value), index
        if word == "(":
            value, index = either(index + 1)
            index += 1
        elif word in ("0", "1"):
            value, index = ("constant", int(word)), index + 1
        else:
            value, index = ("pin", word), index + 1
        while index < len(tokens) and tokens[index] == "'":
            value, index = ("not", value), index + 1
        return value, index

    def exclusive(index):
        value, index = primary(index)
        while index < len(tokens) and tokens[index] == "^":
            other, index = primary(index + 1)
            value = ("xor", value, other)
        return value, index

    def both(index):
        value, index = exclusive(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            other, index = exclusive(index)
            value = ("and", value, other)
        return value, index

    def either(index):
        value, index = both(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            other, index = both(index + 1)
            value = ("or", value, other)
        return value, index

    return either(0)[0]


def evaluate(tree, values, mask):
    """A parsed expression on bit vectors, one bit for each row of a table."""
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    first = evaluate(tree[1], values, mask)
    second = evaluate(tree[2], values, mask)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def column(bit, count):
    """The values of one input in every row of a table of count inputs, where row r holds bit of r."""
    width = 1 << bit
    vector = ((1 << width) - 1) << width
    span = width * 2
    while span < 1 << count:
        vector |= vector << span
        span *= 2
    return vector


def truth_table(function, inputs):
    """The function of a Liberty expression as a number, one bit for each row of its inputs."""
    mask = (1 << (1 << len(inputs))) - 1
    values = {pin: column(bit, len(inputs)) for bit, pin in enumerate(inputs)}
    return evaluate(parse_function(function), values, mask)


class Library:
    """Pin directions, buffers, inverters and clock gates of the Liberty cells."""

    def __init__(self, files):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        self.gates = {}
        self.controls = defaultdict(set)
        self.sequential = set()
        for path in files:
            self.read(path)
        self.buffers = {}
        for cell, functions in self.functions.items():
            inputs = [pin for pin, way in self.directions[cell].items() if way == "input"]
            outputs = [pin for pin, way in self.directions[cell].items() if way == "output"]
            if len(inputs) != 1 or len(outputs) != 1 or cell in self.gates:
                continue
            function = functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function == inputs[0]:
                self.buffers[cell] = (inputs[0], outputs[0], 0)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                self.buffers[cell] = (inputs[0], outputs[0], 1)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                text = line.strip()
                group = re.match(r"(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if group and group.group(1) == "cell" and depth == 1:
                    cell = group.group(2)
                elif group and group.group(1) in ("pin", "bus") and depth == 2 and cell:
                    pin = group.group(2)
                    self.directions[cell].setdefault(pin, None)
                elif cell and depth == 2:
                    found = re.match(r"clock_gating_integrated_cell\s*:\s*\"?([\w]+)", text)
                    if found:
                        self.gates[cell] = found.group(1)
                    if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                        self.sequential.add(cell)
                elif cell and pin and depth == 3:
                    found = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if found:
                        self.directions[cell][pin] = found.group(1)
                    found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if found:
                        self.functions[cell][pin] = found.group(1)
                    if re.match(r"clock_gate_(enable|test)_pin\s*:\s*true", text):
                        self.controls[cell].add(pin)
                depth += text.count("{") - text.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None


class Netlist:
    """The top module of a structural netlist, with the text spans of its statements."""

    def __init__(self, path, top, library):
        with open(path) as handle:
            self.text = handle.read()
        self.library = library
        self.instances = {}
        self.wires = defaultdict(list)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = set()
        self.known = {}
        self.parse(top)
        self.connect()

    def parse(self, top):
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)]
        tokens = [(word, start) for word, start in tokens if not (word.isspace() or word.startswith(("//", "/*")))]
        index = 0
        inside = False
        found = False
        while index < len(tokens):
            word, start = tokens[index]
            if not inside:
                if word == "module" and bare(tokens[index + 1][0]) == top:
                    inside = found = True
                index += 1
                continue
            if word == "endmodule":
                break
            end = index
            while tokens[end][0] != ";":
                end += 1
            statement = tokens[index:end]
            if word in ("input", "output", "inout"):
                self.ports.update(bare(name) for name, _ in statement[1:] if name[0].isalpha() or name[0] == "\\")
            elif word == "wire" and len(statement) == 2:
                self.wires[bare(statement[1][0])].append(self.line(start, tokens[end][1] + 1))
            elif word == "assign":
                fail(f"assign statements are not read ({self.text[start:start + 80]})")
            elif word not in KEYWORDS and word != "(":
                self.add_instance(statement, *self.line(start, tokens[end][1] + 1))
            index = end + 1
        if not found:
            fail(f"no module {top}")

    def line(self, start, finish):
        """A statement's span, widened to whole lines where it stands alone on them."""
        head = self.text.rfind("\n", 0, start) + 1
        if self.text[head:start].strip() == "" and self.text[finish:finish + 1] == "\n":
            return head, finish + 1
        return start, finish

    def add_instance(self, statement, start, finish):
        master = statement[0][0]
        name = bare(statement[1][0])
        pins = {}
        pin = None
        depth = 0
        previous = None
        for word, position in statement[2:]:
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif previous == "." and depth == 1:
                pin = word
                pins.setdefault(pin, [])
            elif depth >= 2 and pin and (word[0].isalpha() or word[0] in "_\\"):
                pins[pin].append((bare(word), position, len(word)))
            previous = word
        self.instances[name] = {"master": master, "pins": pins, "span": (start, finish)}

    def connect(self):
        for name, instance in self.instances.items():
            directions = self.library.directions.get(instance["master"], {})
            for pin, nets in instance["pins"].items():
                for net, _, _ in nets:
                    way = directions.get(pin)
                    if way == "output":
                        if net in self.drivers:
                            fail(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        nets = self.instances[name]["pins"].get(pin, [])
        if len(nets) != 1:
            fail(f"pin {pin} of {name} is not connected to one net")
        return nets[0][0]

    def source(self, net, depth=0):
        """The logic that drives a net, as far as a few levels of gates, seen through buffers."""
        if (net, depth) not in self.known:
            self.known[net, depth] = self.trace(net, depth)
        return self.known[net, depth]

    def trace(self, net, depth):
        inverted = 0
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, _ = self.drivers[net]
            master = self.instances[name]["master"]
            if master not in self.library.buffers:
                break
            pin, _, inverts = self.library.buffers[master]
            inverted ^= inverts
            net = self.net(name, pin)
        if net not in self.drivers or depth >= 6:
            return net, inverted
        name, pin = self.drivers[net]
        master = self.instances[name]["master"]
        function = self.library.functions[master].get(pin)
        if not function or master in self.library.sequential or master in self.library.gates:
            return net, inverted
        # Order the inputs by what drives them, so that swapped pins of a copied gate compare equal
        inputs = [way for way, kind in self.library.directions[master].items() if kind == "input"]
        sources = sorted((repr(self.source(self.net(name, way), depth + 1)), way) for way in inputs)
        order = [way for _, way in sources]
        return (truth_table(function, order), tuple(text for text, _ in sources)), inverted

    def sinks(self, net):
        """The pins that a net reaches through buffers and inverters."""
        found = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] in self.ports:
                found.add(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                master = self.instances[name]["master"]
                if master in self.library.buffers:
                    _, output, inverts = self.library.buffers[master]
                    stack.append((self.net(name, output), inverted ^ inverts))
                else:
                    found.add((name, pin, inverted))
        return found

    def fanin(self, net):
        """The gate that drives a net and its input nets, or None at a leaf of a cone."""
        if net not in self.drivers:
            return None
        name, pin = self.drivers[net]
        master = self.instances[name]["master"]
        if master in self.library.sequential or master in self.library.gates or pin not in self.library.functions[master]:
            return None
        inputs = [way for way, kind in self.library.directions[master].items() if kind == "input"]
        return name, pin, {way: self.net(name, way) for way in inputs}


class Undecided(Exception):
    pass


class EnableProof:
    """Proofs that two nets of a netlist compute the same function of the logic behind them."""

    def __init__(self, netlist, gate_limit, leaf_limit, prover, seconds, libraries, folder):
        self.netlist = netlist
        self.gate_limit = gate_limit
        self.leaf_limit = leaf_limit
        self.prover = prover
        self.seconds = seconds
        self.libraries = libraries
        self.folder = folder
        self.count = 0
        self.known = {}

    def compare(self, first, second):
        """'equal', 'different' or 'undecided', with the way it was found or the reason."""
        if (first, second) not in self.known:
            self.known[first, second] = self.decide(first, second)
        return self.known[first, second]

    def decide(self, first, second):
        try:
            shared = self.meeting(first, second)
            cones = [self.cone(root, shared) for root in (first, second)]
        except Undecided as reason:
            return "undecided", str(reason)
        leaves = sorted(cones[0][1] | cones[1][1], key=lambda net: [int(part) if part.isdigit() else part
                                                                     for part in re.split(r"(\d+)", net)])
        gates = len({name for cone, _ in cones for _, (name, _, _) in cone})
        size = f"{len(leaves)} leaves, {gates} gates"
        if len(leaves) <= self.leaf_limit:
            return self.evaluate(first, second, cones, leaves, size)
        if not self.prover:
            return "undecided", (f"the cones have {len(leaves)} leaves, more than the {self.leaf_limit} "
                                 "that are evaluated exhaustively, and no prover was given")
        return self.prove((first, second), cones, leaves, size)

    def meeting(self, first, second):
        """The nets that both cones reach, walking back from both roots a level at a time."""
        seen = (set(), set())
        queues = (deque([first]), deque([second]))
        gates = (set(), set())
        while queues[0] or queues[1]:
            for side, queue in enumerate(queues):
                for _ in range(len(queue)):
                    net = queue.popleft()
                    if net in seen[side]:
                        continue
                    seen[side].add(net)
                    if net in seen[1 - side]:
                        continue
                    driver = self.netlist.fanin(net)
                    if driver is None:
                        continue
                    gates[side].add(driver[0])
                    if len(gates[0]) + len(gates[1]) > self.gate_limit:
                        raise Undecided(f"the cones hold more than the {self.gate_limit} gates that are traced")
                    queue.extend(driver[2].values())
        return seen[0] & seen[1]

    def cone(self, root, stops):
        """The gates from the leaves to a root in the order that they evaluate, and the leaves."""
        order = []
        leaves = set()
        done = set()
        active = set()
        stack = [(root, None)]
        while stack:
            net, driver = stack.pop()
            if driver is not None:
                active.discard(net)
                done.add(net)
                order.append((net, driver))
                continue
            if net in done or net in leaves:
                continue
            if net in active:
                raise Undecided(f"the cone of {root} holds a combinational loop through {net}")
            driver = None if net in stops else self.netlist.fanin(net)
            if driver is None:
                leaves.add(net)
                continue
            active.add(net)
            stack.append((net, driver))
            stack.extend((way, None) for way in driver[2].values())
        return order, leaves

    def evaluate(self, first, second, cones, leaves, size):
        """Both cones over every row of their leaves at once, one bit for each row."""
        mask = (1 << (1 << len(leaves))) - 1
        values = {leaf: column(bit, len(leaves)) for bit, leaf in enumerate(leaves)}
        for order, _ in cones:
            for net, (name, pin, inputs) in order:
                master = self.netlist.instances[name]["master"]
                function = parse_function(self.netlist.library.functions[master][pin])
                values[net] = evaluate(function, {way: values[input] for way, input in inputs.items()}, mask)
        difference = values[first] ^ values[second]
        if not difference:
            return "equal", f"in all {1 << len(leaves)} rows of their leaves ({size})"
        row = (difference & -difference).bit_length() - 1
        ones = [leaf for bit, leaf in enumerate(leaves) if (row >> bit) & 1]
        rest = len(leaves) - len(ones)
        if not ones:
            return "different", f"where all {len(leaves)} leaves are 0 ({size})"
        shown = ", ".join(f"{leaf}=1" for leaf in ones[:6]) + (f" and {len(ones) - 6} more at 1" if len(ones) > 6 else "")
        if rest:
            shown += " and the other leaf at 0" if rest == 1 else f" and the other {rest} leaves at 0"
        return "different", f"where {shown} ({size})"

    def prove(self, roots, cones, leaves, size):
        """A proof by the equivalence checker of two netlists, one cone in each."""
        self.count += 1
        folder = os.path.join(self.folder, str(self.count))
        os.makedirs(folder, exist_ok=True)
        paths = []
        for title, root, (order, _) in zip(("golden", "candidate"), roots, cones):
            paths.append(os.path.join(folder, f"{title}.v"))
            with open(paths[-1], "w") as handle:
                handle.write(self.module(root, order, leaves))
        command = self.prover + paths + [CONE_MODULE] + self.libraries
        try:
            with open(os.path.join(folder, "prover.log"), "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=self.seconds).returncode
        except subprocess.TimeoutExpired:
            return "undecided", f"the prover gave no answer within {self.seconds} s ({size}, in {folder})"
        except OSError as error:
            return "undecided", f"the prover could not run ({error})"
        if status == 0:
            return "equal", f"by the prover ({size}, in {folder})"
        if status == 1:
            return "different", f"by the prover ({size}, in {folder})"
        return "undecided", f"the prover ended with exit {status} ({size}, in {folder})"

    def module(self, root, order, leaves):
        """A netlist of one cone whose inputs are the leaves of both cones and whose output is the root."""
        names = {leaf: f"leaf_{index}" for index, leaf in enumerate(leaves)}
        for index, (net, _) in enumerate(order):
            names[net] = f"node_{index}"
        lines = [f"// Enable cone of {root}", ""]
        ports = [names[leaf] for leaf in leaves] + ["enable"]
        lines.append(f"module {CONE_MODULE} ({', '.join(ports)});")
        lines += [f"  input {names[leaf]}; // {leaf}" for leaf in leaves]
        lines.append("  output enable;")
        lines += [f"  wire node_{index}; // {net}" for index, (net, _) in enumerate(order)]
        gates = defaultdict(dict)
        for net, (name, pin, inputs) in order:
            gates[name][pin] = names[net]
            gates[name].update({way: names[input] for way, input in inputs.items()})
        for index, (name, pins) in enumerate(gates.items()):
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {self.netlist.instances[name]['master']} gate_{index} ({connections});")
        lines.append(f"  assign enable = {names[root]};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--synthesized", required=True, help="the netlist that synthesis wrote")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prover", default="",
                        help="a command that takes two netlists, a top and libraries, and exits 0 when they are equal")
    parser.add_argument("--prover-seconds", type=int, default=120)
    parser.add_argument("--cone-gates", type=int, default=2000, help="gates of two enable cones that are traced at most")
    parser.add_argument("--cone-leaves", type=int, default=20, help="leaves that are evaluated exhaustively at most")
    parser.add_argument("--cone-dir", help="where the cones for the prover go, beside the output if not given")
    parser.add_argument("--aligned", help="also write the netlist with each proved rebuilt input of a copy "
                                          "taken from its original's net")
    options = parser.parse_args()

    note(f"reading {len(options.lib)} libraries")
    library = Library(options.lib)
    if not library.gates or not library.buffers:
        fail("the libraries hold no clock gates or no buffers")
    note(f"{len(library.gates)} clock gates, {len(library.buffers)} buffers and inverters")
    note(f"reading {options.synthesized}")
    synthesized = Netlist(options.synthesized, options.top, library)
    note(f"reading {options.netlist}")
    netlist = Netlist(options.netlist, options.top, library)

    # Find the copies by name
    copies = defaultdict(list)
    for name, instance in netlist.instances.items():
        if name in synthesized.instances:
            continue
        match = COPY_NAME.match(name)
        original = match.group(1) if match else None
        if original in synthesized.instances and synthesized.instances[original]["master"] in library.gates:
            copies[original].append(name)
        elif instance["master"] in library.gates:
            fail(f"clock gate {name} is neither in the synthesized netlist nor a copy of a gate there")
    count = sum(len(names) for names in copies.values())
    note(f"{count} copies of {len(copies)} clock gates")

    # Check each copy against its original
    problems = []
    renames = {}
    realigned = []
    proved = 0
    folder = options.cone_dir or os.path.join(os.path.dirname(os.path.abspath(options.output)), "cones")
    proof = EnableProof(netlist, options.cone_gates, options.cone_leaves, shlex.split(options.prover),
                        options.prover_seconds, options.lib, folder)
    for original, names in sorted(copies.items()):
        if original not in netlist.instances:
            problems.append(f"{original} has copies but is not in {options.netlist}")
            continue
        master = netlist.instances[original]["master"]
        kind = library.gates.get(master)
        inputs = sorted(pin for pin, way in library.directions[master].items() if way == "input")
        output = [pin for pin, way in library.directions[master].items() if way == "output"][0]
        wanted = synthesized.sinks(synthesized.net(original, output))
        reached = netlist.sinks(netlist.net(original, output))
        stray = sorted(reached - wanted)
        if stray:
            problems.append(f"{original} drives {pin_count(len(stray))} that it did not drive after synthesis, "
                            f"such as {stray[0][1]} of {stray[0][0]}")
        for name in names:
            copy_master = netlist.instances[name]["master"]
            if library.gates.get(copy_master) != kind or sorted(library.directions[copy_master]) != sorted(library.directions[master]):
                problems.append(f"{name} is {copy_master}, not a clock gate like {original} ({master})")
                continue
            for pin in inputs:
                theirs = netlist.source(netlist.net(original, pin))
                ours = netlist.source(netlist.net(name, pin))
                if ours == theirs:
                    continue
                ours, theirs = netlist.net(name, pin), netlist.net(original, pin)
                if pin not in library.controls[master]:
                    problems.append(f"{name} takes {pin} from other logic ({ours}) than {original} ({theirs})")
                    continue

                # Prove a rebuilt enable equal to the original's
                verdict, detail = proof.compare(theirs, ours)
                if verdict == "equal":
                    note(f"{name} takes {pin} from other logic ({ours}) than {original} ({theirs}), "
                         f"proved equal {detail}")
                    proved += 1
                    realigned.append((name, pin, theirs))
                elif verdict == "different":
                    problems.append(f"{name} takes {pin} from logic ({ours}) that differs from that of {original} "
                                    f"({theirs}) {detail}")
                else:
                    problems.append(f"{name} takes {pin} from other logic ({ours}) than {original} ({theirs}), "
                                    f"not proved equal because {detail}")
            net = netlist.net(name, output)
            sinks = netlist.sinks(net)
            stray = sorted(sinks - wanted)
            if stray:
                problems.append(f"{name} drives {pin_count(len(stray))} that {original} did not drive after synthesis, "
                                f"such as {stray[0][1]} of {stray[0][0]}")
            reached |= sinks
            renames[net] = netlist.net(original, output)
        lost = sorted(wanted - reached)
        if lost:
            problems.append(f"{original} and its copies miss {pin_count(len(lost))} that it drove after synthesis, "
                            f"such as {lost[0][1]} of {lost[0][0]}")
    for problem in problems:
        note(problem)
    if problems:
        fail(f"{len(problems)} faults in the copies, nothing written")
    if count:
        note("every copy matches its original in cell kind, inputs and loads"
             + (f", and {proved} rebuilt {'input is' if proved == 1 else 'inputs are'} proved equal" if proved else ""))

    # Take each proved rebuilt input from the original's net, so that a
    # comparison of the netlist with the merged one sees the copies alone
    if options.aligned:
        edits = []
        for name, pin, net in realigned:
            for _, position, length in netlist.instances[name]["pins"][pin]:
                edits.append((position, position + length, written(net)))
        write_edited(netlist.text, edits, options.aligned)
        note(f"{len(realigned)} rebuilt {'input' if len(realigned) == 1 else 'inputs'} of copies taken from "
             f"their originals' nets in {options.aligned}")

    # Drop the copies and hand their loads to the originals
    edits = []
    dropped = {name for names in copies.values() for name in names}
    for name in dropped:
        edits.append((*netlist.instances[name]["span"], ""))
    for net in renames:
        for span in netlist.wires.get(net, []):
            edits.append((*span, ""))
    for name, instance in netlist.instances.items():
        if name in dropped:
            continue
        for nets in instance["pins"].values():
            for net, position, length in nets:
                if net in renames:
                    edits.append((position, position + length, written(renames[net])))
    write_edited(netlist.text, edits, options.output)
    note(f"{count} copies merged into {options.output}")


def write_edited(text, edits, path):
    edits = sorted(edits)
    pieces = []
    position = 0
    for start, finish, replacement in edits:
        if start < position:
            fail("overlapping edits")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = finish
    pieces.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


if __name__ == "__main__":
    main()
