#!/usr/bin/env python3
"""Copy a netlist without its scan outputs."""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"strip_scan: {message}")


def module_span(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top}")
    return header, text.find("endmodule", header.end())


def drop_ports(text, top, ports):
    header, end = module_span(text, top)
    body = text[header.end():end]

    # Take the ports out of the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)

    # Declare them as wires, so that their drivers stay
    for port in ports:
        pattern = r"(^|;)(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        declared = r"(^|;)\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;"
        replacement = r"\1\2wire\3" + port + ";"
        if re.search(declared, body, flags=re.M):
            replacement = r"\1"
        body, count = re.subn(pattern, replacement, body, flags=re.M)
        if count != 1:
            fail(f"{count} output declarations of {port} in {top}")

    return text[:header.start()] + f"module {top}({kept});" + body + text[end:]


def connection_end(text, start):
    """Index just past the parenthesis that closes the one before start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            fail("unbalanced connection")
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        index += 1
    return index


def free_box_pins(text, cell, pin):
    """Leave a pin of every instance of a cell unconnected."""
    instance = re.compile(r"(?:^|;|\n)\s*" + re.escape(cell) + r"\s+(\\\S+|[\w$]+)\s*\(")
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(text):
        if match.start() < position:
            continue
        finish = connection_end(text, match.end())
        body = text[match.end():finish]
        found = connection.search(body)
        if not found:
            fail(f"{cell} {match.group(1)} has no pin {pin}")
        close = connection_end(body, found.end())
        body = body[:found.end()] + ")" + body[close:]
        pieces.append(text[position:match.end()] + body)
        position = finish
        count += 1
    if not count:
        fail(f"no instance of {cell}")
    pieces.append(text[position:])
    print(f"strip_scan: {pin} of {count} instances of {cell} left open")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output of the top to remove")
    parser.add_argument("--box-pin", action="append", default=[], help="CELL/PIN to leave open")
    parser.add_argument("--append", help="a file whose text is added at the end, such as box declarations")
    options = parser.parse_args()

    target = options.target
    if os.path.isdir(target):
        target = os.path.join(target, os.path.basename(options.source))

    with open(options.source) as handle:
        text = handle.read()
    if options.port:
        text = drop_ports(text, options.top, options.port)
        print(f"strip_scan: {options.top} without {' '.join(options.port)}")
    for item in options.box_pin:
        cell, _, pin = item.partition("/")
        text = free_box_pins(text, cell, pin)
    if options.append:
        with open(options.append) as handle:
            text += "\n" + handle.read()
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
