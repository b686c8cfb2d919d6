#!/usr/bin/env python3
# Flat gate-level netlist reader

import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "p2c"}
MACRO_OUTPUTS = {"baotou_pll": {"CLK", "CLK40", "LOCK"}}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[(){},.;]")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def parse_pins(body, where):
    pins = {}
    tokens = TOKEN.findall(body)
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            raise NetlistError(f"{where}: unexpected '{tokens[index]}' among the pins")
        pin = tokens[index + 1]
        if tokens[index + 2] != "(":
            raise NetlistError(f"{where}: pin {pin} has no connection list")
        index += 3
        nets = []
        depth = 1
        while depth:
            token = tokens[index]
            index += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token not in "{},":
                nets.append(clean(token))
        pins[pin] = nets
        if index < len(tokens) and tokens[index] == ",":
            index += 1
    return pins


def read_cells(path):
    """Return {instance: (master, {pin: [nets]})} of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        first = statement.split(None, 1)[0]
        if first == "assign":
            raise NetlistError(f"{path}: statement {number} is an assign, which this reader does not follow")
        if first in KEYWORDS or first.startswith("endmodule"):
            continue
        if not head:
            raise NetlistError(f"{path}: statement {number} is not a cell: {statement[:80]}")
        master, name, body = head.groups()
        cells[clean(name)] = (master, parse_pins(body, f"{path}: {clean(name)}"))
    return cells


def drivers_and_loads(cells):
    """Return the driving (instance, pin) of each net and its list of loads."""
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in MACRO_OUTPUTS.get(master, OUTPUT_PINS):
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads
