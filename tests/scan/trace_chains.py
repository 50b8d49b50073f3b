#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.drivers = {}
        self.pin_nets = {}


def bits_of(name, ranges):
    """Bit names of a declared port or net, most significant first"""
    if name not in ranges or ranges[name] is None:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_directions(paths):
    """Output pins of every leaf module in the cell and macro models"""
    outputs = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.groups()
            pins = set()
            for declaration in DECLARATION.finditer(body):
                if declaration.group(1) == "output":
                    for pin in declaration.group(4).split(","):
                        pin = pin.strip()
                        if re.fullmatch(r"\w+", pin):
                            pins.add(pin)
            outputs[name] = pins
    return outputs


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as stream:
            tokens = tokens_of(stream.read())
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = self.read_module(tokens, position + 1)
            else:
                position += 1

    def read_module(self, tokens, position):
        module = Module(unescape(tokens[position]))
        self.modules[module.name] = module
        ranges = {}
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            self.read_statement(module, statement, ranges)
        return position + 1

    def read_statement(self, module, statement, ranges):
        if not statement:
            return
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            bounds = None
            names = statement[1:]
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = unescape(name)
                ranges[name] = bounds
                if keyword != "wire":
                    module.ports[name] = (keyword, bits_of(name, ranges))
                    if keyword == "input":
                        for bit in bits_of(name, ranges):
                            module.drivers[bit] = ("port", bit)
            return
        if keyword == "assign":
            target = self.expression(statement[1:statement.index("=")], ranges)
            source = self.expression(statement[statement.index("=") + 1:], ranges)
            for sink, driver in zip(target, source):
                module.drivers[sink] = ("assign", driver)
            return
        master = unescape(keyword)
        name = unescape(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = statement[position + 3:end]
                position = end + 1
            else:
                position += 1
        module.instances.append((master, name, pins, ranges))

    def expression(self, tokens, ranges):
        """Bit names of a connection, most significant first"""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits += self.expression(part, ranges)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression(part, ranges)
        if "'" in tokens[0]:
            width, value = tokens[0].split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return ["const" + bit for bit in digits.zfill(int(width))[-int(width):]]
        name = unescape(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        return bits_of(name, ranges)


def index_drivers(netlist, outputs):
    """Driver of every net bit, module by module"""
    missing = set()
    for module in netlist.modules.values():
        for master, name, pins, ranges in module.instances:
            if master in netlist.modules:
                child = netlist.modules[master]
                for pin, tokens in pins.items():
                    direction, pin_bits = child.ports[pin]
                    nets = netlist.expression(tokens, ranges)
                    for pin_bit, net in zip(pin_bits, nets):
                        module.pin_nets[(name, pin_bit)] = net
                        if direction == "output":
                            module.drivers[net] = ("inst", name, pin_bit, master)
                continue
            if master not in outputs:
                missing.add(master)
                continue
            for pin, tokens in pins.items():
                nets = netlist.expression(tokens, ranges)
                if len(nets) == 1:
                    module.pin_nets[(name, pin)] = nets[0]
                    if pin in outputs[master]:
                        module.drivers[nets[0]] = ("inst", name, pin, master)
                else:
                    for offset, net in enumerate(reversed(nets)):
                        if pin in outputs[master]:
                            module.drivers[net] = ("inst", name, f"{pin}[{offset}]", master)
    return missing


def trace(netlist, top, output_bit):
    """Walk from an output port bit back to an input port of the top"""
    module = netlist.modules[top]
    stack = []
    net = output_bit
    flops = []
    inverters = 0
    buffers = []
    seen = set()
    while True:
        path = "".join(f"{name}/" for name, _ in stack)
        key = (path, net)
        if key in seen:
            return None, flops, inverters, buffers, f"loop at {path}{net}"
        seen.add(key)
        driver = module.drivers.get(net)
        if driver is None:
            return None, flops, inverters, buffers, f"{path}{net} has no driver"
        if driver[0] == "assign":
            net = driver[1]
            if net.startswith("const"):
                return None, flops, inverters, buffers, f"{path}{output_bit} reaches a constant"
            continue
        if driver[0] == "port":
            if not stack:
                return net, flops, inverters, buffers, None
            name, module = stack.pop()
            net = module.pin_nets[(name, net)]
            continue
        _, name, pin, master = driver
        if master in netlist.modules:
            stack.append((name, module))
            module = netlist.modules[master]
            net = pin
            continue
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(path + name)
            inverters += 1
            net = module.pin_nets.get((name, "SI"))
        elif INVERTER.match(master) and pin == "Y":
            inverters += 1
            buffers.append(path + name)
            net = module.pin_nets.get((name, "A"))
        elif BUFFER.match(master) and pin == "Y":
            buffers.append(path + name)
            net = module.pin_nets.get((name, "A"))
        else:
            return None, flops, inverters, buffers, f"chain passes through {path}{name} ({master} pin {pin})"
        if net is None:
            return None, flops, inverters, buffers, f"{path}{name} has an open input"


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def count_scan_flops(netlist, top):
    total = 0
    for master, _, _, _ in netlist.modules[top].instances:
        if master in netlist.modules:
            total += count_scan_flops(netlist, master)
        elif SCAN_FLOP.match(master):
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--svh", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    # Read the models and netlists
    outputs = read_directions(options.models)
    netlist = Netlist()
    for path in options.netlist:
        print(f"trace: reading {path}")
        netlist.read(path)
    if options.top not in netlist.modules:
        print(f"trace: FAIL no module {options.top} in the netlists")
        return 1
    missing = index_drivers(netlist, outputs)
    if missing:
        print(f"trace: FAIL no model for {', '.join(sorted(missing))}")
        return 1

    # Trace every scan output back to its scan input
    top = netlist.modules[options.top]
    outs = top.ports.get("scan_out", ("output", []))[1]
    ins = top.ports.get("scan_in", ("input", []))[1]
    if not outs or len(outs) != len(ins):
        print(f"trace: FAIL {options.top} has {len(outs)} scan outputs and {len(ins)} scan inputs")
        return 1
    failures = 0
    chains = []
    for out_bit in sorted(outs, key=bit_index):
        source, flops, inverters, buffers, fault = trace(netlist, options.top, out_bit)
        if fault:
            print(f"trace: FAIL {out_bit}: {fault}")
            failures += 1
            continue
        if source not in ins:
            print(f"trace: FAIL {out_bit} starts at {source}, not at a scan input")
            failures += 1
            continue
        flops.reverse()
        chains.append((out_bit, source, flops, inverters % 2, buffers))
        gates = inverters - len(flops)
        print(f"trace: {source} to {out_bit}: {len(flops)} flops, {len(buffers) - gates} buffers, {gates} inverters, "
              f"{'inverted' if inverters % 2 else 'not inverted'}")
    sources = [chain[1] for chain in chains]
    if len(set(sources)) != len(sources):
        print("trace: FAIL two scan outputs start at the same scan input")
        failures += 1
    chained = [flop for chain in chains for flop in chain[2]]
    total = count_scan_flops(netlist, options.top)
    if len(set(chained)) != len(chained) or len(chained) != total:
        print(f"trace: FAIL {len(set(chained))} of {total} scan flops on the chains, {len(chained)} stages")
        failures += 1
    else:
        print(f"trace: every one of the {total} scan flops is on exactly one chain")
    if failures:
        return 1

    # Write the chain figures for the testbench and the order for the record
    # Chain k ends at scan_out[k], and its figures stand at index k.
    with open(options.svh, "w") as stream:
        stream.write(f"localparam int CHAINS = {len(ins)};\n")
        for label, values in (("CHAIN_LENGTH", [len(chain[2]) for chain in chains]),
                              ("CHAIN_INVERTED", [chain[3] for chain in chains]),
                              ("CHAIN_SOURCE", [bit_index(chain[1]) for chain in chains])):
            stream.write(f"localparam int {label} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};\n")
    with open(options.report, "w") as stream:
        for out_bit, source, flops, inverted, buffers in chains:
            stream.write(f"chain {source} {out_bit} length {len(flops)} inverted {inverted} buffers {len(buffers)}\n")
            for flop in flops:
                stream.write(f"  {flop}\n")
    print(f"trace: {len(chains)} chains written to {options.svh}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
