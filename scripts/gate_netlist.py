#!/usr/bin/env python3
# ============================================================================
# gate_netlist.py  Gate netlist reader, cell models and scan tracing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# ============================================================================
# Verilog reader
# ============================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(kind), match.start()
        position = match.end()


class Instance:
    __slots__ = ("cell", "name", "pins", "span")

    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins      # pin -> list of net bits, most significant first
        self.span = span      # character range of the statement in the file


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []       # (name, direction, msb, lsb)
        self.vectors = {}     # declared vectors: name -> (msb, lsb)
        self.instances = []
        self.assigns = []     # (left bits, right bits)


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(value):
    size, _, digits = value.partition("'")
    base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.index = 0
        self.path = path
        self.text = text

    def fail(self, message):
        offset = self.items[min(self.index, len(self.items) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.items[position] if position < len(self.items) else (None, None, len(self.text))

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            self.fail("unexpected end of file")
        if expected is not None and item[1] != expected:
            self.fail(f"expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value[1:]
        self.fail(f"expected a name, found {value!r}")

    def net_key(self, kind, value):
        return "\\" + value[1:] if kind == "escaped" else value

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            key = self.net_key(kind, value)
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                self.take("]")
                return bit_names(key, high, low) if high != low else [f"{key}[{high}]"]
            if key in module.vectors:
                return bit_names(key, *module.vectors[key])
            return [key]
        self.fail(f"unexpected {value!r} in a connection")

    def range_(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value, _ = self.take()
            if value != "module":
                self.fail(f"expected module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        header = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                header.append(self.identifier())
            self.take(")")
        self.take(";")
        directions = {}
        while True:
            kind, value, start = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                msb, lsb = self.range_()
                while True:
                    name = self.identifier()
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
                    if value != "wire":
                        directions[name] = (value, msb, lsb)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                if self.peek()[1] == "#":
                    self.fail(f"parameters on instance of {cell} are not read")
                name = self.identifier()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                end = self.take(";")[2] + 1
                module.instances.append(Instance(cell, name, pins, (start, end)))
            else:
                self.fail(f"unexpected {value!r}")
        for name in header:
            if name not in directions:
                raise NetlistError(f"{self.path}: port {name} of {module.name} has no direction")
            direction, msb, lsb = directions[name]
            module.ports.append((name, direction, msb, lsb))
        return module


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules(), text


# ============================================================================
# Port directions of models
# ============================================================================
DECLARATION = re.compile(
    r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;\n]*)", re.M)
MODULE = re.compile(r"^\s*module\s+([\w$]+)(.*?)^\s*endmodule", re.M | re.S)


def model_ports(text):
    models = {}
    for match in MODULE.finditer(text):
        ports = {}
        for declaration in DECLARATION.finditer(match.group(2)):
            direction, msb, lsb, names = declaration.groups()
            for name in re.findall(r"[A-Za-z_][\w$]*", names.split(")")[0].split("//")[0]):
                if name in ("wire", "logic", "reg"):
                    continue
                ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
        models[match.group(1)] = ports
    return models


# ============================================================================
# Cell models
# ============================================================================
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = [("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")]
FLAVOURS = ["LVT", "RVT", "SLVT"]

# Sequential families: behaviour module, its parameters, and the cell pins
SEQUENTIAL = [
    (r"^SDFH", "asap7_scan_flop", "FALLING(0)", ["CLK", "D", "SE", "SI"], "QN"),
    (r"^SDFL", "asap7_scan_flop", "FALLING(1)", ["CLK", "D", "SE", "SI"], "QN"),
    (r"^DFFASRHQN", "asap7_flop_set_reset", None, ["CLK", "D", "RESETN", "SETN"], "QN"),
    (r"^DFFHQN", "asap7_flop", "FALLING(0)", ["CLK", "D"], "QN"),
    (r"^DFFHQx", "asap7_flop", "FALLING(0)", ["CLK", "D"], "Q"),
    (r"^DFFLQN", "asap7_flop", "FALLING(1)", ["CLK", "D"], "QN"),
    (r"^DFFLQx", "asap7_flop", "FALLING(1)", ["CLK", "D"], "Q"),
    (r"^DHL", "asap7_latch", "LOW(0)", ["CLK", "D"], "Q"),
    (r"^DLL", "asap7_latch", "LOW(1)", ["CLK", "D"], "Q"),
    (r"^ICG", "asap7_clock_gate", None, ["CLK", "ENA", "SE"], "GCLK"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")


def sequential_family(cell):
    if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
        return None
    for pattern, behaviour, parameter, inputs, output in SEQUENTIAL:
        if re.match(pattern, cell):
            return behaviour, parameter, inputs, output
    return None


def combinational_library(work):
    path = os.path.join(work, "combinational.v")
    libraries = []
    for group, stamp in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            library = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{stamp}.lib.gz")
            if not os.path.exists(library):
                raise NetlistError(f"Liberty file {library} not found")
            libraries.append(library)
    script = "".join(f"read_liberty {library}; " for library in libraries)
    script += f"write_verilog -noattr {path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise NetlistError("yosys could not write the cell models:\n" + result.stdout + result.stderr)
    with open(path) as handle:
        return handle.read()


def wrapper(cell, family):
    behaviour, parameter, inputs, output = family
    lines = [f"module {cell} ({', '.join(inputs + [output])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {output};"]
    connections = [f".{pin}({pin})" for pin in inputs]
    if behaviour in ("asap7_flop", "asap7_scan_flop"):
        connections += [f".Q({output if output == 'Q' else ''})", f".QN({output if output == 'QN' else ''})"]
    else:
        connections += [f".{output}({output})"]
    parameters = f" #(.{parameter})" if parameter else ""
    lines += [f"  {behaviour}{parameters} behaviour ({', '.join(connections)});", "endmodule", ""]
    return "\n".join(lines)


def write_models(netlists, given, work, output):
    """Write a model of every cell the netlists use and no given file defines."""
    used = set()
    defined = set()
    for modules in netlists:
        defined |= set(modules)
        for module in modules.values():
            used |= {instance.cell for instance in module.instances}
    for path in given:
        with open(path) as handle:
            defined |= set(model_ports(handle.read()))

    needed = sorted(used - defined)
    library = combinational_library(work)
    bodies = {match.group(1): match.group(0) for match in MODULE.finditer(library)}

    text = []
    missing = []
    for cell in needed:
        family = sequential_family(cell)
        if family:
            text.append(wrapper(cell, family))
        elif cell in bodies:
            text.append(bodies[cell] + "\n")
        elif PHYSICAL.match(cell):
            text.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise NetlistError("no model for cells: " + " ".join(missing))
    with open(output, "w") as handle:
        handle.write("\n".join(text))
    return needed


# ============================================================================
# Connectivity
# ============================================================================
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.shorted = {}
        for port, direction, msb, lsb in module.ports:
            if direction == "input":
                for bit in bit_names(port, msb, lsb):
                    self.add(bit, ("port", bit, None))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.add(target, ("assign", source, None))
        for instance in module.instances:
            ports = directions.get(instance.cell)
            if ports is None:
                raise NetlistError(f"no port list for cell {instance.cell}")
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                direction, msb, lsb = ports[pin]
                if direction != "output" or not bits:
                    continue
                names = bit_names(pin, msb, lsb)
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                for name, bit in zip(names, bits):
                    self.add(bit, ("pin", instance, name))

    def add(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            self.shorted.setdefault(net, [self.drivers[net]]).append(driver)
        self.drivers[net] = driver

    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net, None)
        if net in self.shorted:
            return ("shorted", net, self.shorted[net])
        return self.drivers.get(net, ("open", net, None))


def driver_name(driver):
    kind, object_, pin = driver
    if kind == "pin":
        return f"{object_.cell} {object_.name}/{pin}"
    return f"{kind} {object_}"


def pin_net(instance, pin, directions):
    """Net on one bit of a pin, such as scan_in[1]."""
    base, _, index = pin.partition("[")
    bits = instance.pins.get(base)
    if not bits:
        return None
    direction, msb, lsb = directions[instance.cell][base]
    names = bit_names(base, msb, lsb)
    return bits[names.index(pin)] if pin in names else None


# ============================================================================
# Scan chains
# ============================================================================
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF)")


class ChainTracer:
    """Follows scan links back from an output, through blocks defined in the netlists."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.connectivity = {name: Connectivity(module, directions) for name, module in modules.items()}
        self.segments = {}
        self.by_name = {}
        self.clock_ports = {}

    def segment(self, module_name, output_bit):
        """Trace back from an output port bit to an input port bit: (input, flops, inversions)."""
        key = (module_name, output_bit)
        if key not in self.segments:
            self.segments[key] = self.trace(module_name, output_bit)
        return self.segments[key]

    def trace(self, module_name, net):
        connectivity = self.connectivity[module_name]
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name}: scan path loops at net {net}")
            seen.add(net)
            kind, object_, pin = connectivity.driver(net)
            if kind == "port":
                return object_, flops, inversions
            if kind == "assign":
                net = object_
                continue
            if kind == "constant":
                raise NetlistError(f"{module_name}: scan path tied to {object_} after {describe(flops)}")
            if kind == "open":
                raise NetlistError(f"{module_name}: scan path open at net {net} after {describe(flops)}")
            if kind == "shorted":
                drivers = ", ".join(driver_name(driver) for driver in pin)
                raise NetlistError(f"{module_name}: scan net {net} has {len(pin)} drivers ({drivers}) "
                                   f"after {describe(flops)}")
            instance = object_
            cell = instance.cell
            if SCAN_FLOP.match(cell):
                flops.append(instance.name)
                inversions += pin == "QN"
                net = pin_net(instance, "SI", self.directions)
                if net is None:
                    raise NetlistError(f"{module_name}: scan input of {instance.name} open after {describe(flops)}")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = pin_net(instance, "A", self.directions)
                if net is None:
                    raise NetlistError(f"{module_name}: input of {instance.name} open")
            elif cell in self.modules:
                start, inner, inner_inversions = self.segment(cell, pin)
                flops += [f"{instance.name}/{flop}" for flop in inner]
                inversions += inner_inversions
                net = pin_net(instance, start, self.directions)
                if net is None:
                    raise NetlistError(f"{module_name}: pin {start} of {instance.name} open")
            else:
                raise NetlistError(f"{module_name}: scan path driven by {cell} {instance.name}/{pin} "
                                   f"after {describe(flops)}")

    def instance(self, module_name, name):
        if module_name not in self.by_name:
            self.by_name[module_name] = {instance.name: instance for instance in self.modules[module_name].instances}
        return self.by_name[module_name][name]

    def clock_port(self, module_name, net):
        key = (module_name, net)
        if key not in self.clock_ports:
            connectivity = self.connectivity[module_name]
            port = None
            for _ in range(64):
                kind, object_, pin = connectivity.driver(net)
                if kind == "port":
                    port = object_
                    break
                if kind == "assign":
                    net = object_
                    continue
                if kind != "pin":
                    break
                if BUFFER.match(object_.cell) or INVERTER.match(object_.cell):
                    net = pin_net(object_, "A", self.directions)
                elif CLOCK_GATE.match(object_.cell):
                    net = pin_net(object_, "CLK", self.directions)
                else:
                    break
                if net is None:
                    break
            self.clock_ports[key] = port
        return self.clock_ports[key]

    def clock_of(self, top, path):
        names = path.split("/")
        blocks = []
        module_name = top
        for name in names[:-1]:
            block = self.instance(module_name, name)
            blocks.append((module_name, block))
            module_name = block.cell
        net = pin_net(self.instance(module_name, names[-1]), "CLK", self.directions)
        while net is not None:
            port = self.clock_port(module_name, net)
            if port is None or not blocks:
                return port
            module_name, block = blocks.pop()
            net = pin_net(block, port, self.directions)
        return None

    def data_source(self, module_name, flop):
        connectivity = self.connectivity[module_name]
        net = pin_net(flop, "D", self.directions)
        for _ in range(4):
            if net is None:
                return None
            kind, object_, pin = connectivity.driver(net)
            if kind != "pin":
                return None
            if FLOP.match(object_.cell):
                return object_
            if not (BUFFER.match(object_.cell) or INVERTER.match(object_.cell)):
                return None
            net = pin_net(object_, "A", self.directions)
        return None

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        return [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]


def describe(flops):
    return f"{len(flops)} flops" if not flops else f"{len(flops)} flops (last {flops[-1]})"


def trace_chains(modules, directions, top, chains):
    tracer = ChainTracer(modules, directions)
    results = []
    errors = []
    for chain in range(chains):
        try:
            start, flops, inversions = tracer.segment(top, f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                raise NetlistError(f"scan_out[{chain}] traces back to {start}")
            if not flops:
                raise NetlistError(f"scan_out[{chain}] holds no flops")
            results.append((chain, list(reversed(flops)), inversions % 2, None))
        except NetlistError as error:
            results.append((chain, [], 0, str(error)))
            errors.append(f"chain {chain}: {error}")

    # A scan flop whose scan input is driven but that lies on no chain is stitched wrongly.
    on_chain = {flop for _, flops, _, _ in results for flop in flops}
    groups = [(top, "")] + [(instance.cell, instance.name + "/") for instance in modules[top].instances
                            if instance.cell in modules]
    outside = {}
    stray = []
    for module_name, prefix in groups:
        outside[prefix.rstrip("/") or top] = 0
        connectivity = tracer.connectivity[module_name]
        for instance in tracer.scan_flops(module_name):
            if prefix + instance.name in on_chain:
                continue
            net = pin_net(instance, "SI", directions)
            if net is None or connectivity.driver(net)[0] in ("open", "constant"):
                group = prefix.rstrip("/") or top
                outside[group] = outside.get(group, 0) + 1
            else:
                stray.append(prefix + instance.name)
    if stray and not errors:
        errors.append(f"{len(stray)} scan flops are linked but on no chain, first {stray[0]}")
    shorted = {name: sorted(connectivity.shorted) for name, connectivity in tracer.connectivity.items()
               if connectivity.shorted}
    return results, errors, outside, stray, shorted, tracer


# ============================================================================
# Commands
# ============================================================================
def load(paths):
    modules = {}
    for path in paths:
        found, _ = read_netlist(path)
        overlap = set(found) & set(modules)
        if overlap:
            raise NetlistError(f"{path} defines {' '.join(sorted(overlap))} again")
        modules.update(found)
    return modules


def directions_of(model_paths, modules):
    directions = {}
    for path in model_paths:
        with open(path) as handle:
            directions.update(model_ports(handle.read()))
    for name, module in modules.items():
        directions[name] = {port: (direction, msb, lsb) for port, direction, msb, lsb in module.ports}
    return directions


def command_models(arguments):
    modules = [load([path]) for path in arguments.netlist]
    cells = write_models(modules, arguments.given, os.path.dirname(os.path.abspath(arguments.output)),
                         arguments.output)
    print(f"models of {len(cells)} cells written to {arguments.output}")


def command_chains(arguments):
    modules = load(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"module {arguments.top} not found")
    directions = directions_of(arguments.models, modules)
    results, errors, outside, stray, shorted, tracer = trace_chains(modules, directions, arguments.top,
                                                                    arguments.chains)

    first_stages = []
    with open(arguments.report, "w") as report:
        for chain, flops, inversion, error in results:
            if error:
                print(f"chain {chain:2d}  trace FAIL  {error}")
                report.write(f"chain {chain} FAIL {error}\n")
                continue
            clocks = sorted({str(tracer.clock_of(arguments.top, flop)) for flop in flops})
            print(f"chain {chain:2d}  length {len(flops):5d}  inverted {inversion}  clock {' '.join(clocks)}  "
                  f"first {flops[0]}  last {flops[-1]}")
            report.write(f"chain {chain} length {len(flops)} inverted {inversion} clock {' '.join(clocks)}\n")
            report.writelines(f"  {flop}\n" for flop in flops)

            # Flops fed from another clock are synchronizer first stages.
            for flop in flops:
                if "/" in flop:
                    continue
                source = tracer.data_source(arguments.top, tracer.instance(arguments.top, flop))
                if source and tracer.clock_of(arguments.top, source.name) != tracer.clock_of(arguments.top, flop):
                    first_stages.append(flop)
        if not errors:
            print(f"synchronizer first stages on the chains: {len(first_stages)}"
                  + (f", first {first_stages[0]}" if first_stages else ""))
            report.writelines(f"first stage {flop}\n" for flop in first_stages)
            for module_name, count in sorted(outside.items()):
                print(f"scan flops of {module_name} off the chains with an open or tied scan input: {count}")
                report.write(f"outside {module_name} {count}\n")
        for flop in stray:
            report.write(f"stray {flop}\n")
        for module_name, nets in sorted(shorted.items()):
            print(f"nets of {module_name} with more than one driver: {len(nets)}, first {nets[0]}")
            report.writelines(f"shorted {module_name} {net}\n" for net in nets)

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1

    lengths = ", ".join(str(len(flops)) for _, flops, _, _ in results)
    inversions = ", ".join(f"1'b{inversion}" for _, _, inversion, _ in results)
    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit INVERT [CHAINS] = '{{{inversions}}};\n")
    return 0


def flop_behind(connectivity, port, directions):
    net = port
    for _ in range(16):
        kind, object_, pin = connectivity.driver(net)
        if kind == "assign":
            net = object_
        elif kind == "pin" and (BUFFER.match(object_.cell) or INVERTER.match(object_.cell)):
            net = pin_net(object_, "A", directions)
        elif kind == "pin" and pin in ("Q", "QN"):
            return object_
        else:
            break
    raise NetlistError(f"no flop found behind {port}")


def verilog_net(key):
    return key + " " if key.startswith("\\") else key


def replace_pin(text, instance, pin, net):
    start, end = instance.span
    statement = text[start:end]
    pattern = re.compile(r"\.%s\s*\((?:[^()]*)\)" % re.escape(pin))
    if not pattern.search(statement):
        raise NetlistError(f"pin {pin} of {instance.name} not found")
    return start, end, pattern.sub(lambda _: f".{pin}({net})", statement, count=1)


def command_fault(arguments):
    modules, text = read_netlist(arguments.netlist)
    directions = directions_of(arguments.models, modules)
    module = modules[arguments.top]
    by_name = {instance.name: instance for instance in module.instances}

    if arguments.kind == "open-d":
        flop = flop_behind(Connectivity(module, directions), arguments.port, directions)
        edits = [replace_pin(text, flop, "D", "")]
        planted = f"D of {flop.name} ({flop.cell}), the flop behind {arguments.port}, left open"
    else:
        results, errors, _, _, _, _ = trace_chains(modules, directions, arguments.top, arguments.chains)
        if errors:
            raise NetlistError("the netlist to plant into does not trace: " + errors[0])
        chain, flops, _, _ = results[arguments.chain]
        if len(flops) < 8:
            raise NetlistError(f"chain {chain} is too short to plant into")
        middle = by_name[flops[len(flops) // 2]]
        if arguments.kind == "cut":
            edits = [replace_pin(text, middle, "SI", "1'b0")]
            planted = f"SI of {middle.name} on chain {chain} tied to 0"
        elif arguments.kind == "enable":
            edits = [replace_pin(text, middle, "SE", "1'b0")]
            planted = f"SE of {middle.name} on chain {chain} tied to 0"
        else:
            first = by_name[flops[len(flops) // 3]]
            second = by_name[flops[2 * len(flops) // 3]]
            first_net = verilog_net(pin_net(first, "SI", directions))
            second_net = verilog_net(pin_net(second, "SI", directions))
            edits = [replace_pin(text, first, "SI", second_net), replace_pin(text, second, "SI", first_net)]
            planted = f"SI of {first.name} and {second.name} on chain {chain} swapped"

    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"planted: {planted}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="write models of the cells used")
    models.add_argument("--netlist", action="append", required=True)
    models.add_argument("--given", action="append", default=[], help="file whose modules need no model")
    models.add_argument("--output", required=True)

    chains = commands.add_parser("chains", help="trace scan chains")
    chains.add_argument("--netlist", action="append", required=True)
    chains.add_argument("--models", action="append", default=[])
    chains.add_argument("--top", required=True)
    chains.add_argument("--chains", type=int, required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--include", required=True)

    fault = commands.add_parser("fault", help="copy a netlist with one planted fault")
    fault.add_argument("--kind", choices=["cut", "loop", "enable", "open-d"], required=True)
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--models", action="append", default=[])
    fault.add_argument("--top", required=True)
    fault.add_argument("--chains", type=int, default=2)
    fault.add_argument("--chain", type=int, default=0)
    fault.add_argument("--port", default="job_ready")
    fault.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handler = {"models": command_models, "chains": command_chains, "fault": command_fault}[arguments.command]
    try:
        return handler(arguments) or 0
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
