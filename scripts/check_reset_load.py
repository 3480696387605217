#!/usr/bin/env python3
# Reset load check
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

X = 2
START = time.time()


def say(text):
    print(f"reset_load: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Kit cells of the RTL by function, with the clock gate and the SRAM as boxes
CELLS = """\
module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule
module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
  input [127:0] wd_in, input clk, input ce_in);
endmodule
"""

GATE = "ICGx1_ASAP7_75t_R"
MACRO = "fakeram_256x128"

COMBINATIONAL = {
    "$_BUF_": ("A",), "$_NOT_": ("A",),
    "$_AND_": ("A", "B"), "$_OR_": ("A", "B"), "$_XOR_": ("A", "B"),
    "$_NAND_": ("A", "B"), "$_NOR_": ("A", "B"), "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"), "$_NMUX_": ("A", "B", "S"),
    "$_AOI3_": ("A", "B", "C"), "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"), "$_OAI4_": ("A", "B", "C", "D"),
}


def t_not(a):
    return X if a == X else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return X


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return X


def t_xor(a, b):
    return X if X in (a, b) else a ^ b


def t_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b and a != X else X


def evaluate(kind, v):
    if kind == "$_BUF_":
        return v[0]
    if kind == "$_NOT_":
        return t_not(v[0])
    if kind == "$_AND_":
        return t_and(v[0], v[1])
    if kind == "$_OR_":
        return t_or(v[0], v[1])
    if kind == "$_XOR_":
        return t_xor(v[0], v[1])
    if kind == "$_NAND_":
        return t_not(t_and(v[0], v[1]))
    if kind == "$_NOR_":
        return t_not(t_or(v[0], v[1]))
    if kind == "$_XNOR_":
        return t_not(t_xor(v[0], v[1]))
    if kind == "$_ANDNOT_":
        return t_and(v[0], t_not(v[1]))
    if kind == "$_ORNOT_":
        return t_or(v[0], t_not(v[1]))
    if kind == "$_MUX_":
        return t_mux(v[0], v[1], v[2])
    if kind == "$_NMUX_":
        return t_not(t_mux(v[0], v[1], v[2]))
    if kind == "$_AOI3_":
        return t_not(t_or(t_and(v[0], v[1]), v[2]))
    if kind == "$_OAI3_":
        return t_not(t_and(t_or(v[0], v[1]), v[2]))
    if kind == "$_AOI4_":
        return t_not(t_or(t_and(v[0], v[1]), t_and(v[2], v[3])))
    return t_not(t_and(t_or(v[0], v[1]), t_or(v[2], v[3])))


# Flip-flop types of the gate library: clock, async set and reset, enable,
# sync reset, each with its active level
FLOP_TYPES = [
    (re.compile(r"^\$_DFF_([NP])_$"), ("C",)),
    (re.compile(r"^\$_DFFE_([NP])([NP])_$"), ("C", "E")),
    (re.compile(r"^\$_DFF_([NP])([NP])([01])_$"), ("C", "R", "V")),
    (re.compile(r"^\$_DFFE_([NP])([NP])([01])([NP])_$"), ("C", "R", "V", "E")),
    (re.compile(r"^\$_DFFSR_([NP])([NP])([NP])_$"), ("C", "S", "R")),
    (re.compile(r"^\$_DFFSRE_([NP])([NP])([NP])([NP])_$"), ("C", "S", "R", "E")),
    (re.compile(r"^\$_ALDFF_([NP])([NP])_$"), ("C", "L")),
    (re.compile(r"^\$_SDFF_([NP])([NP])([01])_$"), ("C", "SR", "V")),
    (re.compile(r"^\$_SDFFE_([NP])([NP])([01])([NP])_$"), ("C", "SR", "V", "E")),
    (re.compile(r"^\$_SDFFCE_([NP])([NP])([01])([NP])_$"), ("C", "SR", "V", "CE")),
]


class Flop:
    def __init__(self, name, cell, fields):
        self.name = name
        self.src = cell.get("attributes", {}).get("src", "")
        con = cell["connections"]
        self.d = con["D"][0]
        self.q = con["Q"][0]
        self.clock = con["C"][0]
        self.enable = None
        self.enable_level = 1
        self.async_set = None
        self.async_reset = None
        self.async_value = 0
        self.sync_reset = None
        self.sync_level = 1
        self.sync_value = 0
        self.sync_over_enable = True
        for key, level in fields.items():
            if key == "E":
                self.enable, self.enable_level = con["E"][0], level
            elif key == "CE":
                self.enable, self.enable_level = con["E"][0], level
                self.sync_over_enable = False
            elif key == "R" and "V" in fields:
                self.async_reset, self.async_reset_level = con["R"][0], level
                self.async_value = fields["V"]
            elif key == "R":
                self.async_reset, self.async_reset_level = con["R"][0], level
            elif key == "L":
                value = con["AD"][0]
                if value not in ("0", "1"):
                    fail(f"flip-flop {name} loads a signal asynchronously, which the check does not read")
                self.async_reset, self.async_reset_level = con["L"][0], level
                self.async_value = int(value)
            elif key == "S":
                self.async_set, self.async_set_level = con["S"][0], level
            elif key == "SR":
                self.sync_reset, self.sync_level = con["R"][0], level
                self.sync_value = fields["V"]
        self.gates = []

    def async_pins(self):
        pins = []
        if self.async_reset is not None:
            pins.append(self.async_reset)
        if self.async_set is not None:
            pins.append(self.async_set)
        return pins

    def load_pins(self):
        pins = [self.d]
        for pin in (self.enable, self.sync_reset, self.clock):
            if pin is not None:
                pins.append(pin)
        return pins


def parse_flop(name, cell):
    for pattern, keys in FLOP_TYPES:
        match = pattern.match(cell["type"])
        if not match:
            continue
        fields = {}
        for key, letter in zip(keys, match.groups()):
            if key == "V":
                fields[key] = int(letter)
            else:
                fields[key] = 1 if letter == "P" else 0
        return Flop(name, cell, fields)
    return None


class Design:
    def __init__(self, module, top, partitions):
        self.top = top
        self.nets = {}
        self.names = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.gates_comb = []
        self.flops = []
        self.clock_gates = []
        self.macros = []
        self.partitions = []
        self.driver = {}

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit] = label
                elif port["direction"] == "output":
                    self.outputs.setdefault(bit, label)
                else:
                    fail(f"{top}: port {name} is {port['direction']}, which the check does not read")

        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = int(net.get("offset", 0))
            upto = int(net.get("upto", 0))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                position = offset + (width - 1 - index if upto else index)
                self.names[bit].append((name, position if width > 1 else None))

        # Source file of every instance, to name each register in its own module
        self.scopes = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                self.scopes[name] = cell.get("attributes", {}).get("module_src", "").split(":")[0]

        for name, cell in module["cells"].items():
            kind = cell["type"]
            con = cell["connections"]
            if kind == "$scopeinfo":
                continue
            if kind in COMBINATIONAL:
                ins = [con[p][0] for p in COMBINATIONAL[kind]]
                self.gates_comb.append((kind, ins, con["Y"][0], name))
                self.drive(con["Y"][0], ("gate", len(self.gates_comb) - 1))
                continue
            flop = parse_flop(name, cell)
            if flop is not None:
                self.flops.append(flop)
                self.drive(flop.q, ("flop", len(self.flops) - 1))
                continue
            if kind == GATE:
                gate = {"name": name, "clock": con["CLK"][0], "enable": con["ENA"][0],
                        "test": con["SE"][0], "out": con["GCLK"][0],
                        "src": cell.get("attributes", {}).get("src", "")}
                self.clock_gates.append(gate)
                self.drive(gate["out"], ("clock_gate", len(self.clock_gates) - 1))
                continue
            if kind == MACRO or any(kind == box or kind.startswith(box + "$") for box in partitions):
                box = {"name": name, "type": kind, "inputs": {}, "src": cell.get("attributes", {}).get("src", "")}
                for port, bits in con.items():
                    direction = cell["port_directions"][port]
                    if direction == "input":
                        box["inputs"][port] = bits
                    elif direction == "output":
                        for bit in bits:
                            self.drive(bit, ("box", name))
                    else:
                        fail(f"{top}: {name} port {port} is {direction}")
                (self.macros if kind == MACRO else self.partitions).append(box)
                continue
            fail(f"{top}: cell {name} of type {kind} is not one that the check reads")

        self.order_gates()
        self.trace_clocks()
        self.compile()

    def drive(self, bit, who):
        if isinstance(bit, str):
            fail(f"{self.top}: a cell drives the constant {bit}")
        if bit in self.driver or bit in self.inputs:
            fail(f"{self.top}: net {self.label(bit)} has more than one driver")
        self.driver[bit] = who

    def label(self, bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit in self.inputs:
            return self.inputs[bit]
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        name, position = min(names, key=lambda n: (n[0].count("."), "$" in n[0], len(n[0]), n[0]))
        return name if position is None else f"{name}[{position}]"

    def base_name(self, bit, src=""):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}", None
        home = src.split(":")[0]
        own = [n for n in names if home and self.scopes.get(n[0].rsplit(".", 1)[0] if "." in n[0] else "") == home]
        return min(own or names, key=lambda n: ("$" in n[0], n[0].count("."), len(n[0]), n[0]))

    def order_gates(self):
        fanout = defaultdict(list)
        waiting = []
        for index, (kind, ins, out, name) in enumerate(self.gates_comb):
            count = 0
            for bit in ins:
                if isinstance(bit, int) and self.driver.get(bit, ("", 0))[0] == "gate":
                    fanout[bit].append(index)
                    count += 1
            waiting.append(count)
        ready = deque(i for i, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for later in fanout[self.gates_comb[index][2]]:
                waiting[later] -= 1
                if waiting[later] == 0:
                    ready.append(later)
        if len(order) != len(self.gates_comb):
            loop = [self.gates_comb[i][3] for i, count in enumerate(waiting) if count > 0][:5]
            fail(f"{self.top}: combinational loop through {', '.join(loop)}")
        self.order = order
        self.fanout = defaultdict(list)
        for index, (kind, ins, out, name) in enumerate(self.gates_comb):
            for bit in ins:
                if isinstance(bit, int):
                    self.fanout[bit].append(("gate", index))
        for index, flop in enumerate(self.flops):
            for pin in flop.async_pins():
                if isinstance(pin, int):
                    self.fanout[pin].append(("async", index))
            for pin in flop.load_pins():
                if isinstance(pin, int):
                    self.fanout[pin].append(("load", index))
        for index, gate in enumerate(self.clock_gates):
            for pin in (gate["enable"], gate["test"], gate["clock"]):
                if isinstance(pin, int):
                    self.fanout[pin].append(("clock_gate", index))
        for box in self.macros + self.partitions:
            for port, bits in box["inputs"].items():
                for bit in bits:
                    if isinstance(bit, int):
                        self.fanout[bit].append(("box", (box["name"], port)))
        for bit, label in self.outputs.items():
            if isinstance(bit, int):
                self.fanout[bit].append(("output", label))

    # Find the clock gates ahead of every flip-flop's clock pin
    def trace_clocks(self):
        self.gate_flops = defaultdict(list)
        for index, flop in enumerate(self.flops):
            bit = flop.clock
            seen = 0
            while isinstance(bit, int) and seen < 64:
                seen += 1
                who = self.driver.get(bit)
                if who is None:
                    break
                if who[0] == "clock_gate":
                    flop.gates.append(who[1])
                    self.gate_flops[who[1]].append(index)
                    bit = self.clock_gates[who[1]]["clock"]
                elif who[0] == "gate" and self.gates_comb[who[1]][0] in ("$_BUF_", "$_NOT_"):
                    bit = self.gates_comb[who[1]][1][0]
                else:
                    break

    # Number every net and give each gate a table over its ternary inputs
    def compile(self):
        self.slot = {"0": 0, "1": 1, "x": 2, "z": 2}
        constants = bytearray([0, 1, X])

        def slot(bit):
            if bit not in self.slot:
                self.slot[bit] = len(self.slot) - 1
            return self.slot[bit]

        tables = {}
        self.compiled = []
        for index in self.order:
            kind, ins, out, name = self.gates_comb[index]
            if kind not in tables:
                table = bytearray(81)
                arity = len(COMBINATIONAL[kind])
                for code in range(3 ** arity):
                    digits = [(code // 3 ** k) % 3 for k in range(arity)]
                    table[code] = evaluate(kind, digits)
                tables[kind] = table
            pins = [slot(b) for b in ins] + [0] * (4 - len(ins))
            self.compiled.append((tables[kind], pins[0], pins[1], pins[2], pins[3], slot(out),
                                  kind in ("$_MUX_", "$_NMUX_")))
        for flop in self.flops:
            for bit in [flop.q] + flop.load_pins() + flop.async_pins():
                slot(bit)
        for gate in self.clock_gates:
            for bit in (gate["enable"], gate["test"], gate["clock"], gate["out"]):
                slot(bit)
        for bit in list(self.inputs) + list(self.outputs) + list(self.driver):
            slot(bit)
        self.size = len(self.slot) - 1
        self.constants = constants

    def blank(self):
        value = bytearray([X]) * self.size
        value[0:3] = self.constants
        return value

    # Ternary values of every net with the given inputs held and the given
    # flip-flop states, the rest unknown, except those that their
    # asynchronous pins force
    def simulate(self, held, state=None):
        value = self.blank()
        slot = self.slot
        for bit in self.inputs:
            value[slot[bit]] = held.get(bit, X)
        if state:
            for index, level in state.items():
                value[slot[self.flops[index].q]] = level

        def get(bit):
            return value[slot[bit]] if bit in slot else X

        forced = {}
        for _ in range(16):
            for table, a, b, c, d, out, mux in self.compiled:
                value[out] = table[value[a] + 3 * value[b] + 9 * value[c] + 27 * value[d]]
            changed = False
            for index, flop in enumerate(self.flops):
                level = self.async_state(flop, get)
                if level is not None:
                    forced[index] = level
                    if value[slot[flop.q]] != level:
                        value[slot[flop.q]] = level
                        changed = True
            if not changed:
                return value, forced, get
        fail(f"{self.top}: the asynchronous resets did not settle")

    def async_state(self, flop, get):
        state = None
        if flop.async_reset is not None and get(flop.async_reset) == flop.async_reset_level:
            state = flop.async_value
        if flop.async_set is not None and get(flop.async_set) == flop.async_set_level:
            state = 1 if state is None else X
        return state

    # Clock the design with the given inputs held, from unknown state in which
    # the torn flip-flops carry a taint, until the state repeats. Returns the
    # value and taint of every flip-flop over the repeating cycles. Only a
    # torn flip-flop keeps a taint: one that loads from a torn neighbour
    # takes a valid value at its own edge, as past a synchronizer stage.
    def hold(self, held, torn, torn_outputs, limit):
        count = len(self.flops)
        slot = self.slot
        values = bytearray([X]) * count
        taints = bytearray(count)
        for index in torn:
            taints[index] = 1
        seen = {}
        history = []
        for cycle in range(limit):
            value, forced, get = self.simulate(held, {i: values[i] for i in range(count) if values[i] != X})
            for index, level in forced.items():
                values[index] = level
                taints[index] = 0
            taint = bytearray(self.size)
            for index in range(count):
                if taints[index] and values[index] == X:
                    taint[slot[self.flops[index].q]] = 1
            for bit in torn_outputs:
                taint[slot[bit]] = 1
            for table, a, b, c, d, out, mux in self.compiled:
                if value[out] != X:
                    continue
                if mux:
                    select = value[c]
                    taint[out] = taint[a] if select == 0 else taint[b] if select == 1 else (taint[a] | taint[b] | taint[c])
                else:
                    taint[out] = taint[a] | taint[b] | taint[c] | taint[d]
            key = bytes(values) + bytes(taints)
            if key in seen:
                loop = history[seen[key]:]
                final_values = bytearray(loop[0][0])
                final_taints = bytearray(count)
                for loop_values, loop_taints in loop:
                    for i in range(count):
                        if loop_values[i] != final_values[i]:
                            final_values[i] = X
                        final_taints[i] |= loop_taints[i]
                return final_values, final_taints, cycle
            seen[key] = len(history)
            history.append((bytes(values), bytes(taints)))
            tainted = lambda bit: taint[slot[bit]] == 1 if bit in slot else False
            next_values = bytearray(count)
            next_taints = bytearray(count)
            for index, flop in enumerate(self.flops):
                if index in forced:
                    next_values[index] = forced[index]
                    continue
                v, t = self.next_state(flop, get, tainted)
                next_values[index] = v
                next_taints[index] = 1 if t and v == X and index in torn else 0
            values, taints = next_values, next_taints
        fail(f"{self.top}: the state did not repeat within {limit} cycles of reset")

    # Next value and taint of a flip-flop at a clock edge
    def next_state(self, flop, get, taint):
        def read(bit):
            return get(bit), isinstance(bit, int) and taint(bit)

        d, td = read(flop.d)
        if flop.sync_reset is not None:
            s, ts = read(flop.sync_reset)
            active = s if flop.sync_level == 1 else t_not(s)
            d, td = t_mux_taint(d, td, flop.sync_value, False, active, ts)
        enable, te = 1, False
        if flop.enable is not None:
            e, te = read(flop.enable)
            enable = e if flop.enable_level == 1 else t_not(e)
            if flop.sync_reset is not None and flop.sync_over_enable:
                s, ts = read(flop.sync_reset)
                active = s if flop.sync_level == 1 else t_not(s)
                combined = t_or(enable, active)
                te = (te or ts) if combined == X else False
                enable = combined
        for index in flop.gates:
            gate = self.clock_gates[index]
            g, tg = read(gate["enable"])
            t, tt = read(gate["test"])
            enable = t_and(enable, t_or(g, t))
            te = (te or tg or tt) if enable == X else False
        q, tq = read(flop.q)
        return t_mux_taint(q, tq, d, td, enable, te)


def tie(design, ties):
    held = {}
    for name, level in ties:
        bits = [bit for bit, label in design.inputs.items() if label == name or label.startswith(name + "[")]
        if not bits:
            fail(f"{design.top}: no input {name} to tie to {level}")
        for bit in bits:
            held[bit] = level
    return held


def yosys_netlist(args, level, workdir):
    cells_file = os.path.join(workdir, "cells.v")
    with open(cells_file, "w") as handle:
        handle.write(CELLS)
    files = [f for f in args.files]
    for f in files:
        if not os.path.isfile(f):
            fail(f"missing source {f}")
    json_file = os.path.join(workdir, f"{level}.json")
    script = os.path.join(workdir, f"{level}.ys")
    lines = [f"read_slang --keep-hierarchy --top {level} {' '.join(files)} {cells_file}",
             f"hierarchy -check -top {level}"]
    for box in args.partition:
        lines.append(f"select -assert-min 1 {box}*")
        lines.append(f"setattr -mod -set keep_hierarchy 1 {box}*")
    lines.append("flatten")
    for box in args.partition:
        lines.append(f"blackbox {box}*")
    lines += ["opt_expr -fine", "wreduce", "opt_clean", "memory -nomap", "memory_map",
              "opt_expr -fine", "wreduce", "techmap", "opt_clean", "stat", f"write_json {json_file}"]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(workdir, f"{level}.yosys.log")
    say(f"{level}: elaborating {len(files)} files, log in {log}")
    try:
        result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", log, "-s", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        fail("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{level}: elaboration ran past {args.timeout} s")
    if result.returncode != 0:
        tail = result.stderr.strip().splitlines()[-5:]
        for line in tail:
            say(f"  {line}")
        fail(f"{level}: elaboration ended with exit {result.returncode}, log in {log}")
    with open(json_file) as handle:
        return json.load(handle)


def t_mux_taint(a, ta, b, tb, s, ts):
    out = t_mux(a, b, s)
    if out != X:
        return out, False
    if s == 0:
        return out, ta
    if s == 1:
        return out, tb
    return out, ts or (a == X and ta) or (b == X and tb)


class Analysis:
    def __init__(self, design, held, limit, partition_resets, clocks):
        self.design = design
        self.clocks = set(clocks)
        self.partition_names = {box["name"] for box in design.partitions}
        self.partition_resets = set(partition_resets)
        self.limit = limit
        self.held = held
        self.direct = set()
        self.through = defaultdict(set)
        self.base, _, self.base_get = design.simulate(held)
        self.base_forced = len(design.simulate(held)[1])

    # Clock port at the root of a clock net, through gates, buffers and
    # inverters and through muxes that the tied inputs select
    def clock_root(self, bit):
        design = self.design
        for _ in range(64):
            if not isinstance(bit, int):
                return None
            if bit in design.inputs:
                label = design.inputs[bit]
                return label if label in self.clocks else None
            who = design.driver.get(bit)
            if who is None:
                return None
            if who[0] == "clock_gate":
                bit = design.clock_gates[who[1]]["clock"]
                continue
            if who[0] != "gate":
                return None
            kind, ins, out, name = design.gates_comb[who[1]]
            if kind in ("$_BUF_", "$_NOT_"):
                bit = ins[0]
            elif kind in ("$_MUX_", "$_NMUX_") and self.base_get(ins[2]) != X:
                bit = ins[self.base_get(ins[2])]
            else:
                return None
        return None

    # Clock domain of a finding, or None where it has no single clock
    def domain(self, kind, target):
        design = self.design
        if kind == "flop":
            return self.clock_root(design.flops[target].clock)
        if kind == "clock_gate":
            return self.clock_root(design.clock_gates[target]["clock"])
        if kind == "box":
            box = next(b for b in design.macros + design.partitions if b["name"] == target[0])
            roots = {self.clock_root(bit) for bits in box["inputs"].values() for bit in bits}
            roots.discard(None)
            return roots.pop() if len(roots) == 1 else None
        return None

    # Every load that a net reaches through logic that the tied inputs leave open
    def reach(self, start):
        design = self.design
        found = {"async": set(), "load": set(), "clock_gate": set(), "box": set(), "output": set()}
        seen = {start}
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            for kind, target in design.fanout.get(bit, ()):
                if kind != "gate":
                    if kind == "clock_gate":
                        gate = design.clock_gates[target]
                        if bit == gate["clock"]:
                            for index in design.gate_flops[target]:
                                found["load"].add(index)
                            continue
                    found[kind].add(target)
                    continue
                gate_kind, ins, out, name = design.gates_comb[target]
                if self.base_get(out) != X or out in seen:
                    continue
                if gate_kind in ("$_MUX_", "$_NMUX_"):
                    select = self.base_get(ins[2])
                    if select != X and bit != ins[2] and bit != ins[select]:
                        continue
                seen.add(out)
                queue.append(out)
        return found

    def assertion_level(self, bit, label):
        active = []
        for level in (0, 1):
            held = dict(self.held)
            held[bit] = level
            value, forced, get = self.design.simulate(held)
            if len(forced) > self.base_forced:
                active.append(level)
        if len(active) == 1:
            return active[0]
        if not active:
            return 0 if label.endswith("_n") else None
        return None

    def check_pin(self, bit, label, level):
        design = self.design
        held = dict(self.held)
        held[bit] = level
        value, forced, get = design.simulate(held)

        # Sources: the pin, and every flip-flop that it sets or clears at once
        sources = {bit: label}
        queue = deque([bit])
        reached = defaultdict(set)
        gates = defaultdict(set)
        boxes = defaultdict(set)
        outputs = defaultdict(set)
        while queue:
            source = queue.popleft()
            name = sources[source]
            found = self.reach(source)
            for index in found["async"]:
                q = design.flops[index].q
                if q not in sources:
                    register = design.base_name(q)[0]
                    sources[q] = register.rsplit(".", 1)[0] if "." in register else register
                    queue.append(q)
            for index in found["load"]:
                reached[index].add(name)
                self.direct.add(index)
            for index in found["clock_gate"]:
                gates[index].add(name)
                for flop in design.gate_flops[index]:
                    reached[flop].add(name)
                    self.through[flop].add(design.clock_gates[index]["name"].rsplit(".", 1)[0])
            for target in found["box"]:
                boxes[target].add(name)
            for target in found["output"]:
                outputs[target].add(name)

        # Hold the reset and clock the design until its state repeats. A
        # reached flip-flop that still carries the taint is never restored.
        torn = {index for index in reached if index not in forced}
        torn_boxes = {target[0] for target in boxes if any(box["name"] == target[0] for box in design.macros)}
        torn_outputs = {b for b, who in design.driver.items() if who[0] == "box" and who[1] in torn_boxes}
        values, taints, rounds = design.hold(held, torn, torn_outputs, self.limit)
        tainted = {index for index in reached if taints[index]}
        value, _, get = design.simulate(held, {i: values[i] for i in range(len(values)) if values[i] != X})

        offences = []
        for index in tainted:
            offences.append(("flop", index, reached[index]))
        for index, names in gates.items():
            gate = design.clock_gates[index]
            if t_or(get(gate["enable"]), get(gate["test"])) != 1:
                offences.append(("clock_gate", index, names))
        for target, names in boxes.items():
            if target[0] in self.partition_names and target[1] in self.partition_resets:
                continue
            offences.append(("box", target, names))
        for target, names in outputs.items():
            offences.append(("output", target, names))
        return sources, reached, forced, offences, rounds


def ranges(positions):
    positions = sorted({p for p in positions if p is not None})
    if not positions:
        return ""
    parts = []
    start = last = positions[0]
    for p in positions[1:] + [None]:
        if p is not None and p == last + 1:
            last = p
            continue
        parts.append(f"{last}:{start}" if last != start else f"{start}")
        if p is not None:
            start = last = p
    return "[" + ",".join(reversed(parts)) + "]"


def report(design, analysis, offences):
    groups = defaultdict(lambda: {"positions": [], "count": 0, "src": set(), "names": set(), "words": set(),
                                  "through": set()})
    for kind, target, names in offences:
        if kind == "flop":
            flop = design.flops[target]
            name, position = design.base_name(flop.q, flop.src)
            words = re.match(r"^(.*?)((\[\d+\])+)$", name)
            if words:
                name = words.group(1)
                groups[("register", name)]["words"].add(words.group(2))
            key = ("register", name)
            if target not in analysis.direct:
                groups[key]["through"] |= analysis.through[target]
            groups[key]["positions"].append(position)
            groups[key]["src"].add(flop.src.split(" ")[0].rsplit(".", 1)[0] if flop.src else "")
        elif kind == "clock_gate":
            gate = design.clock_gates[target]
            key = ("clock gate", gate["name"].rsplit(".", 1)[0] if "." in gate["name"] else gate["name"])
            groups[key]["src"].add(gate["src"].rsplit(".", 1)[0])
        elif kind == "box":
            key = ("input", f"{target[0]}.{target[1]}")
        else:
            key = ("output", target.split("[")[0])
        groups[key]["count"] += 1
        groups[key]["names"] |= set(names)
    return groups


# Clock and reset ports of a design file, each reset paired with the clock
# of the same name stem (core_rst_n with core_clk, hrst_n with hclk)
def read_domains(path):
    if not os.path.isfile(path):
        fail(f"missing design file {path}")
    try:
        with open(path) as handle:
            design = json.load(handle)
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read its clocks and resets ({error})")
    if not clocks or not resets:
        fail(f"{path}: no clock or no reset")
    stems = defaultdict(list)
    for clock in clocks:
        stems[re.sub(r"_?clk$", "", clock)].append(clock)
    domains = {}
    for reset in resets:
        partners = stems.get(re.sub(r"_?(rst|reset)(_n)?$", "", reset), [])
        if len(partners) != 1:
            fail(f"{path}: reset {reset} pairs with {len(partners)} clocks by name")
        domains[reset] = partners[0]
    return clocks, domains


def main():
    parser = argparse.ArgumentParser(description="reset load check")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tie", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--partition-reset", action="append", default=[])
    parser.add_argument("--boundary", action="store_true")
    parser.add_argument("--expect")
    parser.add_argument("--expect-own")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    ties = []
    for item in args.tie:
        if not re.match(r"^\w+=[01]$", item):
            fail(f"cannot read the tie {item}")
        name, level = item.split("=")
        ties.append((name, int(level)))
    if not args.files:
        fail(f"{args.top}: no source files")
    clocks, domains = read_domains(args.design)
    os.makedirs(args.workdir, exist_ok=True)

    netlist = yosys_netlist(args, args.top, args.workdir)
    module = netlist.get("modules", {}).get(args.top)
    if module is None:
        fail(f"{args.top}: the netlist holds no module {args.top}")
    design = Design(module, args.top, args.partition)
    say(f"{args.top}: {len(design.flops)} flip-flops, {len(design.clock_gates)} clock gates, "
        f"{len(design.macros)} memories, {len(design.partitions)} partitions, {len(design.gates_comb)} gates")
    if not design.flops:
        fail(f"{args.top}: the design holds no flip-flop")

    held = tie(design, ties)
    analysis = Analysis(design, held, args.cycles, args.partition_reset, clocks)
    for name in clocks:
        if name not in design.inputs.values():
            fail(f"{args.top}: no clock input {name}")
    rootless = sum(1 for flop in design.flops if analysis.clock_root(flop.clock) is None)
    say(f"{args.top}: {rootless} flip-flops have no clock port of {args.design} at their root, "
        f"so every reset counts as another domain's for them")

    # Reset pins: the named ones, and every input that reaches an asynchronous pin
    pins = {}
    for name in domains:
        bits = [bit for bit, label in design.inputs.items() if label == name]
        if not bits:
            fail(f"{args.top}: no input {name}")
        pins[bits[0]] = name
    for bit, label in design.inputs.items():
        if bit in held or bit in pins:
            continue
        if analysis.reach(bit)["async"]:
            pins[bit] = label
    if not pins:
        fail(f"{args.top}: no reset pin found")
    for bit, label in sorted(pins.items(), key=lambda item: item[1]):
        if label in domains:
            say(f"{args.top}: {label} is the reset of {domains[label]}")
        else:
            say(f"{args.top}: {label} also reaches an asynchronous pin, so it is checked as a reset of no domain")

    # A reset reaching state of its own domain is left out: that reset clears
    # every control register of the domain, and whether the rest is reloaded
    # before use is not a structural question
    offences = []
    own = []
    for bit, label in sorted(pins.items(), key=lambda item: item[1]):
        level = analysis.assertion_level(bit, label)
        if level is None:
            fail(f"{args.top}: cannot tell the asserted level of {label}")
        sources, reached, forced, found, rounds = analysis.check_pin(bit, label, level)
        names = ", ".join(sorted(set(sources.values()) - {label}))
        say(f"{args.top}: {label} asserted at {level}: sets or clears {len(forced)} flip-flops at once ({names or 'none'})")
        foreign = 0
        for kind, target, source_names in found:
            if kind == "output" and not args.boundary:
                continue
            names = {f"{n} (from {label})" if n != label else n for n in source_names}
            domain = analysis.domain(kind, target)
            if domain is not None and domain == domains.get(label):
                own.append((kind, target, names))
            else:
                offences.append((kind, target, names))
                foreign += kind == "flop"
        say(f"{args.top}: {label}: {len(reached)} flip-flops load on it, "
            f"{sum(1 for o in found if o[0] == 'flop')} not cleared after {rounds} cycles with it held, "
            f"{foreign} of them in another domain")

    def merge(found):
        merged = {}
        for kind, target, names in found:
            merged.setdefault((kind, target), set()).update(names)
        return [(kind, target, names) for (kind, target), names in merged.items()]

    groups = report(design, analysis, merge(offences))
    own_groups = sorted(f"{kind} {name}" for kind, name in set(report(design, analysis, merge(own))) - set(groups))
    listed = []
    for (kind, name), group in sorted(groups.items(), key=lambda item: (item[0][0] != "register", item[0][1])):
        where = ", ".join(sorted(s for s in group["src"] if s))
        if kind == "register":
            width = "" if group["words"] else ranges(group["positions"])
            detail = f"{group['count']} flip-flop{'s' if group['count'] > 1 else ''}"
            if len(group["words"]) > 1:
                detail += f" in {len(group['words'])} words"
        else:
            width = ""
            detail = f"{group['count']} bit{'s' if group['count'] > 1 else ''}" if kind != "clock gate" else ""
        parts = ", ".join(p for p in (detail, where) if p)
        route = f" through clock gate {', '.join(sorted(group['through']))}" if group["through"] else ""
        say(f"{args.top}: {kind} {name}{width}{' (' + parts + ')' if parts else ''} "
            f"loads on {', '.join(sorted(group['names']))}{route} and is not cleared while it is held")
        listed.append(f"{kind} {name}")
    say(f"{args.top}: {len(listed)} groups of state that an asynchronously asserted reset of another domain "
        f"reaches and does not clear")
    say(f"{args.top}: note, {len(own_groups)} further groups are reached only by the reset of their own domain "
        f"and are not judged")
    say(f"runtime {time.time() - START:.1f}")

    def compare(path, found, what):
        if not os.path.isfile(path):
            fail(f"missing list {path}")
        with open(path) as handle:
            expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not expected:
            fail(f"{path} lists nothing")
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        for line in missing:
            say(f"{args.top}: expected {what} but not found: {line}")
        for line in extra:
            say(f"{args.top}: found {what} but not expected: {line}")
        if missing or extra:
            fail(f"{args.top}: the {what} groups differ from {path}")
        return len(expected)

    if args.expect_own:
        count = compare(args.expect_own, own_groups, "own domain")
        say(f"{args.top}: the {count} own domain groups are exactly those of {args.expect_own}")
    if args.expect:
        count = compare(args.expect, listed, "failing")
        say(f"PASS, {args.top} fails on exactly the {count} groups of {args.expect}")
        return
    if listed:
        fail(f"{args.top}: {len(listed)} groups")
    say(f"PASS, {args.top}")


if __name__ == "__main__":
    main()
