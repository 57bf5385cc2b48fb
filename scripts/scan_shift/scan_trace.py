#!/usr/bin/env python3
# usage: scan_trace.py --netlist FILE... --library FILE... --top MODULE --json OUT
import argparse
import json
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        if word.startswith("\\"):
            word = word[1:]
            if not SIMPLE.match(word):
                word = "\\" + word
        yield word


def parse_range(stream, position):
    msb = int(stream[position + 1])
    lsb = int(stream[position + 3])
    return (msb, lsb), position + 5


def parse_files(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream):
            if stream[position] in ("primitive", "table"):
                end = "endprimitive" if stream[position] == "primitive" else "endtable"
                position = stream.index(end, position) + 1
                continue
            if stream[position] != "module":
                position += 1
                continue
            module = Module(stream[position + 1])
            position = parse_module(module, stream, position + 2)
            modules[module.name] = module
    return modules


def parse_declaration(module, stream, position, kind, stop):
    # one declaration of ports or wires, up to ';' or, in an ANSI header, up to the next kind
    width = None
    while position < len(stream) and stream[position] not in stop:
        word = stream[position]
        if word in ("wire", "reg", "signed", "logic"):
            position += 1
        elif word == "[":
            width, position = parse_range(stream, position)
        elif word == ",":
            position += 1
            if stream[position] in ("input", "output", "inout"):
                break
        elif SIMPLE.match(word) or word.startswith("\\"):
            if kind in ("input", "output", "inout"):
                module.direction[word] = kind
                if word not in module.ports:
                    module.ports.append(word)
            if width is not None:
                module.width[word] = width
            position += 1
        else:
            position += 1
    return position


def parse_module(module, stream, position):
    if stream[position] == "#":
        depth = 0
        while True:
            if stream[position] == "(":
                depth += 1
            elif stream[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    if stream[position] == "(":
        position += 1
        while stream[position] != ")":
            word = stream[position]
            if word in ("input", "output", "inout"):
                position = parse_declaration(module, stream, position + 1, word, (")",))
                continue
            if word != ",":
                module.ports.append(word)
            position += 1
        position += 1
    while stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position = parse_declaration(module, stream, position + 1, word, (";",)) + 1
        elif word == "assign":
            end = stream.index(";", position)
            equal = stream.index("=", position)
            module.assigns.append((stream[position + 1:equal], stream[equal + 1:end]))
            position = end + 1
        elif word in ("specify", "initial", "always", "function", "task", "generate", "table"):
            # behavioural models: only their port directions are needed
            position = stream.index("endmodule", position)
        elif (SIMPLE.match(word) or word.startswith("\\")) and position + 2 < len(stream) \
                and stream[position + 2] == "(" and (SIMPLE.match(stream[position + 1])
                                                     or stream[position + 1].startswith("\\")):
            position = parse_instance(module, stream, position)
        else:
            position = stream.index(";", position) + 1 if ";" in stream[position:position + 200] else position + 1
    return position + 1


def parse_instance(module, stream, position):
    cell = stream[position]
    name = stream[position + 1]
    position += 3
    pins = {}
    while stream[position] != ")":
        if stream[position] == ".":
            pin = stream[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                if stream[position] == "(":
                    depth += 1
                elif stream[position] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            pins[pin] = stream[start:position]
        position += 1
    module.instances.append((cell, name, pins))
    return stream.index(";", position) + 1


def bits_of(module, expression):
    """Bit names of a net expression, most significant first."""
    bits = []
    position = 0
    while position < len(expression):
        word = expression[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if "'" in word:
            size, value = word.split("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            number = int(digits, base) if re.match(r"^[0-9a-fA-F]+$", digits) else 0
            bits.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size))))
            position += 1
            continue
        if position + 1 < len(expression) and expression[position + 1] == "[":
            if expression[position + 3] == ":":
                (msb, lsb), _ = parse_range(expression, position + 1)
                step = -1 if msb >= lsb else 1
                bits.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{word}[{expression[position + 2]}]")
                position += 4
            continue
        if word in module.width:
            msb, lsb = module.width[word]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(word)
        position += 1
    return bits


def pin_bits(module, pin):
    if pin in module.width:
        msb, lsb = module.width[pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [pin]


def role(cell):
    base = FLAVOUR.sub("", cell)
    if base.startswith(("SDFH", "SDFL")):
        return "flop"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


class Netlist:
    """Bit-level connectivity of one module."""

    def __init__(self, module, library):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for port in module.ports:
            for bit in pin_bits(module, port):
                if module.direction[port] == "input":
                    self.drivers.setdefault(bit, []).append(("port", port, bit))
        for left, right in module.assigns:
            targets = bits_of(module, left)
            sources = bits_of(module, right)
            for target, source in zip(targets, sources):
                self.drivers.setdefault(target, []).append(("assign", source, target))
                self.loads.setdefault(source, []).append(("assign", source, target))
        for cell, name, pins in module.instances:
            master = library.get(cell) or library.get(FLAVOUR.sub("_ASAP7_75t_R", cell))
            if master is None:
                raise SystemExit(f"FAIL netlist: no model of cell {cell} (instance {name})")
            connected = {}
            for pin, expression in pins.items():
                if pin not in master.direction:
                    raise SystemExit(f"FAIL netlist: cell {cell} has no pin {pin} (instance {name})")
                nets = bits_of(module, expression)
                for pin_bit, net in zip(pin_bits(master, pin), nets):
                    connected[pin_bit] = net
                    entry = (cell, name, pin_bit)
                    if master.direction[pin] == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
            self.cells[name] = (cell, connected)

    def output_net(self, name, pin):
        return self.cells[name][1].get(pin)


def describe(driver):
    if driver[0] == "port":
        return f"port {driver[1]}"
    if driver[0] == "assign":
        return f"assign from {driver[1]}"
    return f"{driver[1]} ({driver[0]}.{driver[2]})"


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.length = 0
        self.inversions = 0
        self.latches = 0
        self.flops = []
        self.faults = []
        self.partition_faults = {}


def reach(netlist, net, parity, seen):
    """Scan sinks behind a net through buffers, inverters and assigns, with their inversions."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    if net.split("[")[0] == "scan_out" and netlist.module.direction.get("scan_out") == "output":
        found.append(("port", net, None, parity))
    for load in netlist.loads.get(net, []):
        if load[0] == "assign":
            found.extend(reach(netlist, load[2], parity, seen))
            continue
        cell, name, pin = load
        kind = role(cell)
        if kind in ("buffer", "inverter") and pin == "A":
            after = netlist.output_net(name, "Y")
            if after is not None:
                found.extend(reach(netlist, after, parity ^ (kind == "inverter"), seen))
        elif kind == "flop" and pin == "SI":
            found.append(("flop", name, pin, parity))
        elif kind == "latch" and pin == "D":
            found.append(("latch", name, pin, parity))
        elif pin.startswith("scan_in["):
            found.append(("block", name, pin, parity))
    return found


def check_drivers(netlist, net, chain):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        names = ", ".join(describe(driver) for driver in drivers) or "none"
        chain.faults.append(f"net {net} has {len(drivers)} drivers: {names}")


def trace(netlist, scan_in, blocks):
    chain = Chain(scan_in)
    net = scan_in
    visited = set()
    while True:
        check_drivers(netlist, net, chain)
        seen = set()
        sinks = reach(netlist, net, 0, seen)
        for passed in seen:
            if passed != net:
                check_drivers(netlist, passed, chain)
        if not sinks:
            chain.faults.append(f"broken after net {net}: it reaches no scan input or scan_out port")
            return chain
        if len(sinks) > 1:
            names = ", ".join(f"{sink[1]}{'/' + sink[2] if sink[2] else ''}" for sink in sinks[:6])
            chain.faults.append(f"forked at net {net}: it reaches {len(sinks)} scan inputs ({names})")
            return chain
        kind, name, pin, parity = sinks[0]
        chain.inversions += parity
        if kind == "port":
            chain.scan_out = name
            return chain
        if name in visited:
            chain.faults.append(f"loop at {name}")
            return chain
        visited.add(name)
        if kind == "flop":
            chain.length += 1
            chain.inversions += 1
            chain.flops.append(name)
            net = netlist.output_net(name, "QN")
        elif kind == "latch":
            chain.latches += 1
            net = netlist.output_net(name, "Q")
        else:
            cell = netlist.cells[name][0]
            inner = blocks.get(cell, {}).get(pin)
            if inner is None or inner.scan_out is None:
                chain.faults.append(f"partition {name} has no complete chain from {pin}")
                return chain
            for fault in inner.faults:
                chain.partition_faults.setdefault(fault, []).append(name)
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.latches += inner.latches
            chain.flops.extend(f"{name}/{flop}" for flop in inner.flops)
            net = netlist.output_net(name, inner.scan_out)
        if net is None:
            chain.faults.append(f"broken at {name}: its output is unconnected")
            return chain


def trace_module(module, library, blocks):
    netlist = Netlist(module, library)
    inputs = pin_bits(module, "scan_in") if "scan_in" in module.direction else []
    chains = [trace(netlist, scan_in, blocks) for scan_in in reversed(inputs)]
    for chain in chains:
        for fault, names in chain.partition_faults.items():
            chain.faults.append(f"in {', '.join(names)}: {fault}")
    on_chain = {}
    for chain in chains:
        for flop in chain.flops:
            on_chain[flop] = on_chain.get(flop, 0) + 1
    scan_flops = [name for cell, name, pins in module.instances if role(cell) == "flop"]
    missing = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, count in on_chain.items() if count > 1]
    outputs = [chain.scan_out for chain in chains]
    for chain in chains:
        if chain.scan_out is not None and outputs.count(chain.scan_out) > 1:
            chain.faults.append(f"{chain.scan_out} ends more than one chain")
    return chains, scan_flops, missing, twice


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--library", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    library = parse_files(arguments.library)
    design = parse_files(arguments.netlist)
    if arguments.top not in design:
        raise SystemExit(f"FAIL netlist: module {arguments.top} not found")

    # partitions first, so that the top's chains run through theirs
    status = 0
    blocks = {}
    cells = {**library, **design}
    order = [name for name in design if name != arguments.top] + [arguments.top]
    for name in order:
        chains, flops, missing, twice = trace_module(design[name], cells, blocks)
        blocks[name] = {chain.scan_in: chain for chain in chains}
        print(f"module {name}: {len(flops)} scan flops, {len(flops) - len(missing)} on chains")
        if missing:
            status = 1
            print(f"FAIL coverage: {len(missing)} scan flops of {name} on no chain, first {', '.join(missing[:5])}")
            for flop in missing:
                print(f"off chain: {name} {flop}")
        if twice:
            status = 1
            print(f"FAIL coverage: {len(twice)} scan flops of {name} on two chains, first {', '.join(twice[:5])}")
        for chain in chains:
            complete = chain.scan_out is not None
            kind = "inverting" if chain.inversions % 2 else "non-inverting"
            reached = f"to {chain.scan_out}" if complete else "incomplete"
            print(f"trace {name} {chain.scan_in} {reached}: {chain.length} flops, "
                  f"{chain.latches} lockup latches, {kind}")
            for fault in chain.faults:
                print(f"fault {name} {chain.scan_in}: {fault}")

    # every scan flop of the level, the partitions' once for each instance
    flop_count = 0
    for cell, name, pins in design[arguments.top].instances:
        if role(cell) == "flop":
            flop_count += 1
        elif cell in blocks:
            flop_count += sum(1 for inner in design[cell].instances if role(inner[0]) == "flop")

    result = []
    for chain in blocks[arguments.top].values():
        complete = chain.scan_out is not None
        if chain.faults:
            status = 1
        result.append({
            "chain": int(re.search(r"\[(\d+)\]", chain.scan_in).group(1)),
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "length": chain.length if complete else None,
            "parity": chain.inversions % 2 if complete else None,
            "latches": chain.latches,
            "faults": chain.faults,
            "flops": chain.flops,
        })
    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "flop_count": flop_count, "chains": result}, handle, indent=1)
    sys.exit(status)


if __name__ == "__main__":
    main()
