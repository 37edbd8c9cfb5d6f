"""Scan chain trace on a gate-level netlist."""
import argparse
import os
import re
import sys

MAX_LENGTH = 350

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[([^\]:]+):([^\]]+)\])?\s*([^;]*);")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
# The kit has no scan flop with an asynchronous clear, so the two reset synchronizers stay off the chains.
CLEAR_FLOP = re.compile(r"^DFFASRHQN\w*_ASAP7_75t_(R|L|SL)$")
RESET_SYNC = re.compile(r"u_rst_sync[./]u_(core|reg)_sync[./](meta|q)\b")
RESET_SYNC_FLOPS = 4
BINARY_ZERO = "'b0"


class NetlistError(Exception):
    pass


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_cell_ports(paths):
    """Pin directions and ranges of every model module, by module name."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        for match in MODULE.finditer(text):
            ports = {}
            for direction, msb, lsb, names in DECLARATION.findall(match.group(2)):
                width = None
                if msb and msb.strip().isdigit() and lsb.strip().isdigit():
                    width = (int(msb), int(lsb))
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        ports[name] = (direction, width)
            cells.setdefault(match.group(1), ports)
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.wires = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def parse_netlist(path):
    """Modules of a structural netlist as written by OpenROAD."""
    with open(path) as handle:
        text = COMMENT.sub("", handle.read())
    tokens = list(tokenize(text))
    position = 0
    modules = {}
    module = None

    def peek():
        return tokens[position] if position < len(tokens) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token[1]}' near token {position}")
        position += 1
        return token

    def number():
        kind, value = take()
        if kind != "num" or not value.isdigit():
            raise NetlistError(f"{path}: expected an index, found '{value}'")
        return int(value)

    def constant_bits(value):
        size, _, digits = value.partition("'")
        base = digits.lstrip("sS")[0].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "").lower()
        width = int(size) if size else 32
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
        elif base == "o":
            binary = "".join(format(int(d, 8), "03b") for d in digits)
        else:
            binary = format(int(digits), "b")
        binary = binary.rjust(width, "0")[-width:]
        return [f"const{bit}" for bit in binary]

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            result = []
            while True:
                result += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return result
        if kind == "num":
            take()
            if "'" in value:
                return constant_bits(value)
            return constant_bits(f"32'd{value}")
        if kind != "id":
            raise NetlistError(f"{path}: unexpected '{value}' in an expression")
        take()
        if peek()[1] == "[":
            take("[")
            high = number()
            low = high
            if peek()[1] == ":":
                take(":")
                low = number()
            take("]")
            if high == low:
                return [f"{value}[{high}]"]
            return bits_of(value, high, low)
        declared = module.ports.get(value) or module.wires.get(value)
        if declared:
            return bits_of(value, *declared)
        return [value]

    def declaration_range():
        if peek()[1] != "[":
            return (None, None)
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return (high, low)

    while peek()[0] != "eof":
        kind, word = take()
        if word == "module":
            module = Module(take()[1])
            if peek()[1] == "(":
                depth = 0
                while True:
                    symbol = take()[1]
                    depth += symbol == "("
                    depth -= symbol == ")"
                    if depth == 0:
                        break
            take(";")
        elif module is None:
            raise NetlistError(f"{path}: '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            if peek()[1] in ("wire", "reg"):
                take()
            width = declaration_range()
            while True:
                name = take()[1]
                if word == "wire":
                    module.wires[name] = width
                else:
                    module.ports[name] = width
                    module.port_order.append((word, name, width))
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            module.assigns.append((left, right))
        elif word == "endmodule":
            modules[module.name] = module
            module = None
        elif kind == "id":
            cell = word
            if peek()[1] == "#":
                raise NetlistError(f"{path}: parameterised instance of {cell} is not supported")
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = [] if peek()[1] == ")" else expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, name, pins))
        else:
            raise NetlistError(f"{path}: unexpected '{word}'")
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


class Connectivity:
    """Drivers and loads of every net of one module, at bit level."""

    def __init__(self, module, cells):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.union(a, b)

        self.loads = {}
        self.driver = {}
        self.pins = []
        missing = set()
        for index, (cell, name, connections) in enumerate(module.instances):
            ports = cells.get(cell)
            if ports is None:
                missing.add(cell)
                continue
            pin_bits = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin not in ports:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} (instance {name})")
                direction, width = ports[pin]
                if len(bits) == 1 and width is None:
                    names = [pin]
                else:
                    high, low = width if width else (len(bits) - 1, 0)
                    names = bits_of(pin, high, low)
                    if len(names) != len(bits):
                        raise NetlistError(f"{module.name}: {name}.{pin} connects {len(bits)} bits to {len(names)}")
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    pin_bits[pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.pins.append(pin_bits)
        if missing:
            raise NetlistError(f"{module.name}: no model for {', '.join(sorted(missing))}")

        self.port_nets = {}
        for direction, name, width in module.port_order:
            for bit in bits_of(name, *width):
                net = self.find(bit)
                self.port_nets.setdefault(net, []).append((direction, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        return self.find(bit)

    def cell(self, index):
        return self.module.instances[index][0]

    def instance(self, index):
        return self.module.instances[index][1]


class Tracer:
    def __init__(self, connectivity, partitions=None):
        self.c = connectivity
        self.partitions = partitions or {}
        self.roots = {}

    def clock_root(self, net):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        seen = []
        while net not in self.roots:
            seen.append(net)
            if len(seen) > 256:
                return self.settle(seen, "loop")
            for direction, bit in self.c.port_nets.get(net, []):
                if direction == "input":
                    return self.settle(seen, bit)
            if net not in self.c.driver:
                return self.settle(seen, f"undriven net {net}")
            index, pin = self.c.driver[net]
            cell = self.c.cell(index)
            if BUFFER.match(cell) or INVERTER.match(cell):
                upstream = "A"
            elif CLOCK_GATE.match(cell):
                upstream = "CLK"
            else:
                return self.settle(seen, f"{cell} {self.c.instance(index)}")
            if upstream not in self.c.pins[index]:
                return self.settle(seen, f"unconnected {self.c.instance(index)}/{upstream}")
            net = self.c.pins[index][upstream]
        return self.settle(seen, self.roots[net])

    def settle(self, nets, root):
        for net in nets:
            self.roots[net] = root
        return root

    def stops(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0, 0)]
        visited = set()
        while pending:
            net, parity, stages = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for direction, bit in self.c.port_nets.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("port", bit, parity, stages))
            for index, pin in self.c.loads.get(net, []):
                cell = self.c.cell(index)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity, stages))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (index, pin), parity, stages))
                elif BUFFER.match(cell) and pin == "A" and "Y" in self.c.pins[index]:
                    pending.append((self.c.pins[index]["Y"], parity, stages + 1))
                elif INVERTER.match(cell) and pin == "A" and "Y" in self.c.pins[index]:
                    pending.append((self.c.pins[index]["Y"], parity ^ 1, stages + 1))
        return found

    def chain(self, scan_in, visited):
        """Walk one chain from its scan_in port bit."""
        index = re.search(r"\[(\d+)\]$", scan_in).group(1)
        expected_end = f"scan_out[{index}]"
        result = {"scan_in": scan_in, "length": 0, "flop_inversions": 0, "buffer_inversions": 0,
                  "buffers": 0, "clocks": set(), "faults": [], "end": None, "first": None, "last": None}
        net = self.c.net(scan_in)
        while True:
            stops = self.stops(net)
            if len(stops) != 1:
                where = result["last"] or scan_in
                if not stops:
                    result["faults"].append(f"broken after {where}: no scan input or scan_out reached")
                else:
                    names = [self.describe(stop) for stop in stops[:4]]
                    result["faults"].append(f"branches after {where} to {len(stops)} loads ({', '.join(names)})")
                return result
            kind, target, parity, stages = stops[0]
            result["buffer_inversions"] += parity
            result["buffers"] += stages
            if kind == "port":
                result["end"] = target
                if target != expected_end:
                    result["faults"].append(f"ends at {target}, not {expected_end}")
                return result
            if kind == "flop":
                name = self.c.instance(target)
                if target in visited:
                    result["faults"].append(f"reaches {name} a second time (chain {visited[target]})")
                    return result
                visited[target] = scan_in
                result["length"] += 1
                result["flop_inversions"] += 1
                result["first"] = result["first"] or name
                result["last"] = name
                result["clocks"].add(self.clock_root(self.c.pins[target].get("CLK", "")))
                if "QN" not in self.c.pins[target]:
                    result["faults"].append(f"broken at {name}: QN unconnected")
                    return result
                net = self.c.pins[target]["QN"]
                continue

            # partition chain, taken from the partition's own trace
            instance_index, pin = target
            instance = self.c.instance(instance_index)
            if (instance_index, pin) in visited:
                result["faults"].append(f"reaches {instance}/{pin} a second time")
                return result
            visited[(instance_index, pin)] = scan_in
            cell = self.c.cell(instance_index)
            inner = self.partitions[cell]["chains"].get(pin)
            if inner is None or inner["faults"]:
                result["faults"].append(f"enters {instance}/{pin}, which is not a good chain of {cell}")
                return result
            result["length"] += inner["length"]
            result["flop_inversions"] += inner["flop_inversions"]
            result["buffer_inversions"] += inner["buffer_inversions"]
            result["buffers"] += inner["buffers"]
            result["first"] = result["first"] or f"{instance}/{inner['first']}"
            result["last"] = f"{instance}/{inner['last']}"
            for clock in inner["clocks"]:
                if clock in self.c.pins[instance_index]:
                    result["clocks"].add(self.clock_root(self.c.pins[instance_index][clock]))
                else:
                    result["clocks"].add(f"{instance}/{clock}")
            exit_pin = inner["end"]
            if exit_pin not in self.c.pins[instance_index]:
                result["faults"].append(f"{instance}/{exit_pin} is unconnected")
                return result
            net = self.c.pins[instance_index][exit_pin]

    def describe(self, stop):
        kind, target, _, _ = stop
        if kind == "port":
            return target
        if kind == "flop":
            return f"{self.c.instance(target)}/SI"
        return f"{self.c.instance(target[0])}/{target[1]}"


def trace(module, cells, partitions=None):
    """Every chain of a module, with the flops left off them."""
    connectivity = Connectivity(module, cells)
    tracer = Tracer(connectivity, partitions)
    scan_inputs = bits_of("scan_in", *module.ports.get("scan_in", (None, None))) if "scan_in" in module.ports else []
    visited = {}
    chains = {}
    for scan_in in sorted(scan_inputs, key=lambda bit: int(re.search(r"\[(\d+)\]$", bit).group(1))):
        chain = tracer.chain(scan_in, visited)
        if chain["length"] == 0 and not chain["faults"]:
            chain["faults"].append("holds no flop")
        if chain["length"] > MAX_LENGTH:
            chain["faults"].append(f"holds {chain['length']} flops, more than {MAX_LENGTH}")
        if len(chain["clocks"]) > 1:
            chain["faults"].append(f"mixes clocks {', '.join(sorted(chain['clocks']))}")
        for clock in chain["clocks"]:
            if clock not in module.ports:
                chain["faults"].append(f"clock not traced to a port: {clock}")
        chains[scan_in] = chain

    loose = []
    plain = []
    reset_sync = []
    for index, (cell, name, _) in enumerate(module.instances):
        if SCAN_FLOP.match(cell) and index not in visited:
            loose.append(name)
        elif CLEAR_FLOP.match(cell) and RESET_SYNC.search(name):
            reset_sync.append(name)
        elif PLAIN_FLOP.match(cell):
            plain.append(name)
    partition_cells = [cell for cell, _, _ in module.instances if cell in (partitions or {})]
    return {"chains": chains, "loose": loose, "plain": plain, "reset_sync": reset_sync,
            "partition_cells": partition_cells}


def package_value(path, name):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for key, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[key] = eval(expression, {"__builtins__": {}}, dict(values))
    if name not in values:
        raise NetlistError(f"{path}: no localparam {name}")
    return values[name]


def rename_collisions(source, destination, module):
    """Copy a netlist with every instance that shares its name with a net renamed."""
    nets = set(module.wires) | set(module.ports)
    clashes = {name for _, name, _ in module.instances if name in nets}
    statement = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
    renamed = 0
    inside = None
    with open(source) as reader, open(destination, "w") as writer:
        for line in reader:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0]
            if clashes and inside == module.name:
                match = statement.match(line)
                if match:
                    name = match.group(2)
                    plain = name[1:] if name.startswith("\\") else name
                    if plain in clashes and not line.lstrip().startswith(("wire", "input", "output", "assign")):
                        new_name = f"\\{plain}__cell " if name.startswith("\\") else f"{plain}__cell"
                        line = match.group(1) + new_name + line[match.end(2):]
                        renamed += 1
            writer.write(line)
    return renamed


def write_bench(directory, module, chains):
    """Testbench includes: the chain table, and the instance with its test inputs held."""
    table = [f"localparam int CHAINS = {len(chains)};", "int length [CHAINS];", "bit invert [CHAINS];", "",
             "task automatic load_chains;"]
    for scan_in, chain in chains.items():
        index = int(re.search(r"\[(\d+)\]$", scan_in).group(1))
        invert = (chain["flop_inversions"] + chain["buffer_inversions"]) % 2
        table.append(f"  length[{index}] = {chain['length']}; invert[{index}] = 1'b{invert};")
    table.append("endtask")
    with open(os.path.join(directory, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    held = {"scan_en": "1'b1", "test_mode": "1'b1", "clk": "clk", "clk_reg": "clk_reg",
            "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for direction, name, width in module.port_order:
        if name in held:
            connections.append(f"  .{name}({held[name]})")
        elif direction == "input":
            size = 1 if width[0] is None else abs(width[0] - width[1]) + 1
            connections.append(f"  .{name}({size}{BINARY_ZERO})")
        else:
            connections.append(f"  .{name}()")
    with open(os.path.join(directory, "scan_dut.svh"), "w") as handle:
        handle.write(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def report(label, result, expected, out, reset_sync=0):
    chains = result["chains"]
    faults = []
    if len(chains) != expected:
        faults.append(f"{label}: {len(chains)} chains, expected {expected}")
    if len(result["reset_sync"]) != reset_sync:
        faults.append(f"{label}: {len(result['reset_sync'])} reset synchronizer flops off the chains, expected {reset_sync}")
    elif reset_sync:
        out.write(f"{label}: {reset_sync} reset synchronizer flops with asynchronous clear, off the chains\n")
    for scan_in, chain in chains.items():
        inversions = chain["flop_inversions"] + chain["buffer_inversions"]
        clocks = ",".join(sorted(chain["clocks"])) or "-"
        polarity = "inverted" if inversions % 2 else "true"
        out.write(f"{scan_in:14} {chain['length']:4} flops {chain['buffers']:3} buffers {inversions:4} inversions"
                  f"  {polarity:8} {clocks:8} -> {chain['end'] or '-'}\n")
        faults += [f"{label} {scan_in}: {fault}" for fault in chain["faults"]]
    if result["loose"]:
        faults.append(f"{label}: {len(result['loose'])} scan flops off every chain, e.g. {', '.join(result['loose'][:3])}")
    if result["plain"]:
        faults.append(f"{label}: {len(result['plain'])} flops without scan, e.g. {', '.join(result['plain'][:3])}")
    lengths = [chain["length"] for chain in chains.values()]
    if lengths:
        out.write(f"{label}: {len(lengths)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}\n")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="partition netlist, for the top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_cell_ports(args.models)
        levels = package_value(args.package, "LEVELS")
        level_chains = package_value(args.package, "SCAN_LEVEL")
        all_chains = package_value(args.package, "SCAN_CHAINS")

        partitions = {}
        faults = []
        summary = open(os.path.join(args.out, "chains.rpt"), "w")
        if args.partition:
            print(f"scan_trace: reading {args.partition}", flush=True)
            partition_modules = parse_netlist(args.partition)
            if "hge_level" not in partition_modules:
                raise NetlistError(f"{args.partition}: no module hge_level")
            partition = partition_modules["hge_level"]
            cells["hge_level"] = {name: (direction, width) for direction, name, width in partition.port_order}
            print("scan_trace: tracing hge_level", flush=True)
            result = trace(partition, cells)
            faults += report("hge_level", result, level_chains, summary)
            partitions["hge_level"] = result
            renamed = rename_collisions(args.partition, os.path.join(args.out, "hge_level.v"), partition)
            print(f"scan_trace: hge_level copied, {renamed} instances renamed", flush=True)

        print(f"scan_trace: reading {args.netlist}", flush=True)
        modules = parse_netlist(args.netlist)
        top_name = "azov_hge" if args.partition else "hge_level"
        if top_name not in modules:
            raise NetlistError(f"{args.netlist}: no module {top_name}")
        top = modules[top_name]
        print(f"scan_trace: tracing {top_name}", flush=True)
        result = trace(top, cells, partitions)
        expected = all_chains if args.partition else level_chains
        faults += report(top_name, result, expected, summary, RESET_SYNC_FLOPS if args.partition else 0)
        if args.partition and len(result["partition_cells"]) != levels:
            faults.append(f"azov_hge: {len(result['partition_cells'])} partition instances, expected {levels}")
        renamed = rename_collisions(args.netlist, os.path.join(args.out, f"{top_name}.v"), top)
        print(f"scan_trace: {top_name} copied, {renamed} instances renamed", flush=True)
        write_bench(args.out, top, result["chains"])
        summary.close()
    except (NetlistError, OSError) as error:
        print(f"scan_trace: FAIL {error}")
        return 1

    with open(os.path.join(args.out, "chains.rpt")) as handle:
        sys.stdout.write(handle.read())
    for fault in faults:
        print(f"scan_trace: FAIL {fault}")
    if faults:
        return 1
    print(f"scan_trace: PASS {len(result['chains'])} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
