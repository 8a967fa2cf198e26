"""Flat gate netlist reader."""

import re

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO"}
OUTPUT_PIN_PREFIXES = ("A_DOUT",)

# Cells that pass a signal on unchanged or inverted
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_PATTERN = re.compile(r"^sg13g2_inv_\d+$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
ASSIGN = re.compile(rf"^assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|\d+'b[01xz])$")
INSTANCE = re.compile(rf"^([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)", re.S)


class NetlistError(Exception):
    """A netlist that the reader cannot follow."""


class Netlist:
    """Instances, nets and ports of one flat module."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.sinks = {}
        self.output_ports = {}
        self._read()
        self._connect()

    def _read(self):
        with open(self.path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        statements = text.split(";")
        if statements and statements[-1].strip() and statements[-1].strip() != "endmodule":
            raise NetlistError(f"text after the last statement: {statements[-1].strip()[:80]}")
        for number, raw in enumerate(statements):
            statement = " ".join(raw.split())
            if not statement:
                continue
            if statement.startswith("module "):
                if self.module is not None:
                    raise NetlistError("more than one module; a flat netlist is expected")
                self.module = statement.split()[1]
                continue
            statement = re.sub(r"^endmodule\s*", "", statement)
            if not statement:
                continue
            if DECLARATION.match(statement):
                self._declare(statement)
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases[match.group(1)] = match.group(2)
                continue
            match = INSTANCE.match(statement)
            if match:
                self._instance(match, statement)
                continue
            raise NetlistError(f"statement {number} not understood: {statement[:120]}")
        if self.module is None:
            raise NetlistError("no module found")

    def _declare(self, statement):
        kind, _, rest = statement.partition(" ")
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest)
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
        for name in (part.strip() for part in rest.split(",")):
            if not name:
                continue
            if not re.fullmatch(IDENTIFIER, name):
                raise NetlistError(f"declaration not understood: {statement[:120]}")
            if kind == "wire":
                continue
            if width:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def _instance(self, match, statement):
        cell, name, body = match.group(1), match.group(2), match.group(3).strip()
        pins = {}
        position = 0
        for connection in CONNECTION.finditer(body):
            if body[position:connection.start()].strip(" ,"):
                raise NetlistError(f"connection of {name} not understood: {statement[:120]}")
            position = connection.end()
            value = connection.group(2).strip()
            pins[connection.group(1)] = value
        if body[position:].strip(" ,"):
            raise NetlistError(f"connection of {name} not understood: {statement[:120]}")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def canonical(self, net):
        """Follow assignments to the net that carries the signal."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def _connect(self):
        for port, kind in self.ports.items():
            if kind == "output":
                self.output_ports.setdefault(self.canonical(port), []).append(port)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net or net.startswith("{") or re.fullmatch(r"\d+'b[01xz]", net):
                    continue
                net = self.canonical(net)
                if is_output(pin):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        """Give the net on an instance's pin, or None where it is open."""
        value = self.instances[name][1].get(pin)
        return self.canonical(value) if value else None

    def port_net(self, port):
        return self.canonical(port)

    def ports_on(self, net):
        """Give the output ports that a net reaches."""
        return self.output_ports.get(net, [])


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PIN_PREFIXES)


def passes_through(cell):
    """Tell whether a cell is a buffer (0) or an inverter (1), or neither (None)."""
    if BUFFER_PATTERN.match(cell):
        return 0
    if INVERTER_PATTERN.match(cell):
        return 1
    return None
