# Scan chain tracer for final netlists

import re

PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")
GATE_CELLS = re.compile(r"^sg13g2_and2_")
FLOP_CELLS = re.compile(r"^sg13g2_sdf")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class TraceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_nets(expression):
    """Return the bit nets of a pin expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        nets = []
        for part in re.findall(r"\\\S+|[^,\s]+", inner):
            nets.extend(split_nets(part))
        return nets
    if expression.startswith("\\"):
        return [expression.split()[0]]
    return [expression]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_netlist(path, modules):
    text = strip_comments(open(path).read())
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = body.split(";")
        name = statements[0].split("(")[0].split()[0]
        module = Module(name)
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, flags=re.S)
            if declaration:
                width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for port in declaration.group(5).split(","):
                    module.ports[port.strip()] = (declaration.group(1), width)
                continue
            if re.match(r"^(wire|assign|supply[01])\b", statement):
                if statement.startswith("assign"):
                    raise TraceError(f"{path}: assign statements are not handled: {statement[:60]}")
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise TraceError(f"{path}: cannot read statement: {statement[:80]}")
            cell, instance_name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                pins[pin] = split_nets(expression)
            module.instances[instance_name] = (cell, pins)
        modules[name] = module


def index_module(module, modules):
    for instance_name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, nets in pins.items():
            if child is not None:
                direction = child.ports[pin][0]
                bits = child.port_bits(pin)
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
                bits = [pin] * len(nets)
            for bit, net in zip(bits, nets):
                if direction == "output":
                    module.drivers[net] = (instance_name, bit)
                else:
                    module.loads.setdefault(net, []).append((instance_name, bit))


def buffer_tree(module, net):
    """Return the nets reached from a net through buffers."""
    found = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        for instance_name, pin in module.loads.get(current, []):
            cell, pins = module.instances[instance_name]
            if PASS_CELLS.match(cell) and pin == "A":
                output = pins["X"][0]
                if output not in found:
                    found.add(output)
                    pending.append(output)
    return found


def successors(module, net, scan_mode_nets, out_ports, modules):
    """Return the scan ends reached from a net through buffers, inverters and the output gate."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_ports:
            ends.append(("port", out_ports[current], inversions))
        for instance_name, pin in module.loads.get(current, []):
            cell, pins = module.instances[instance_name]
            if FLOP_CELLS.match(cell):
                if pin == "SCD":
                    ends.append(("flop", instance_name, inversions))
            elif cell in modules:
                bit = re.match(r"scan_in\[(\d+)\]$", pin)
                if bit:
                    ends.append(("partition", (instance_name, int(bit.group(1))), inversions))
            elif PASS_CELLS.match(cell) and pin == "A":
                pending.append((pins["X"][0], inversions))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((pins["Y"][0], inversions + 1))
            elif GATE_CELLS.match(cell):
                other = pins["B" if pin == "A" else "A"][0]
                if other in scan_mode_nets:
                    pending.append((pins["X"][0], inversions))
    return ends


def trace_module(module, modules, partitions):
    """Trace every chain of a module from scan_in to scan_out."""
    scan_mode_nets = buffer_tree(module, "scan_mode")
    in_bits = module.port_bits("scan_in")[::-1]
    out_ports = {net: index for index, net in enumerate(module.port_bits("scan_out")[::-1])}
    chains = []
    for chain, start in enumerate(in_bits):
        flops = 0
        inversions = 0
        first = None
        last = None
        segments = []
        own = []
        net = start
        visited = set()
        while True:
            ends = successors(module, net, scan_mode_nets, out_ports, modules)
            if len(ends) != 1:
                names = ", ".join(str(end[1]) for end in ends) or "nothing"
                raise TraceError(f"{module.name} chain {chain}: net {net} reaches {names} after {flops} flops")
            kind, target, count = ends[0]
            inversions += count
            if kind == "port":
                if target != chain:
                    raise TraceError(f"{module.name} chain {chain} ends on scan_out[{target}]")
                break
            if kind == "flop":
                if target in visited:
                    raise TraceError(f"{module.name} chain {chain} loops at {target}")
                visited.add(target)
                own.append(target)
                flops += 1
                first = first or target
                last = target
                net = module.instances[target][1]["Q"][0]
                continue
            instance_name, bit = target
            cell = module.instances[instance_name][0]
            inner = partitions[cell][bit]
            flops += inner["length"]
            inversions += inner["inversions"]
            segments.append(f"{instance_name}:{bit}")
            first = first or f"{instance_name}/{inner['first']}"
            last = f"{instance_name}/{inner['last']}"
            net = module.instances[instance_name][1]["scan_out"][::-1][bit]
        chains.append({"length": flops, "inversions": inversions % 2, "first": first, "last": last,
                       "segments": segments, "flops": own, "own_flops": len(own)})
    return chains
