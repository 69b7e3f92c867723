# Flat gate-level Verilog netlists: cells, pins and the cones behind registers.

import gzip
import re


def read_directions(liberty_files):
    """Pin directions of every cell in the given Liberty files."""
    directions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


class Netlist:
    """One flat module: ports, instances with their pin connections, and drivers."""

    def __init__(self, path, directions):
        self.directions = directions
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self.read_statement(statement)
        self.find_drivers()

    def read_statement(self, statement):
        words = statement.split(None, 1)
        kind = words[0]
        if kind in ("wire", "input", "output"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = []
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
                names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                names = [rest.strip()]
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            return
        if kind == "assign":
            raise ValueError(f"assign statements are not expected: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell not in self.directions:
            raise ValueError(f"cell {cell} of {name} is in no Liberty file")
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = pin_match.group(2).strip()
            if net:
                connections[pin_match.group(1)] = net
        self.instances[unescape(name)] = (cell, {pin: unescape(net) for pin, net in connections.items()})

    def find_drivers(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.directions[cell].get(pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise ValueError(f"pin {cell}/{pin} of {name} has no direction")

    def is_register(self, name):
        cell = self.instances[name][0]
        return cell.startswith(("DFF", "SDF", "DHLx", "DLLx"))

    def registers(self):
        return sorted(name for name in self.instances if self.is_register(name))


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def constant(net):
    return re.fullmatch(r"\d+'[bh][01]+", net) is not None


class Cones:
    """Fan-in cones of nets, down to registers, clock gates, ports and constants."""

    def __init__(self, netlist, leaf_cells=("ICG",)):
        self.netlist = netlist
        self.leaf_cells = leaf_cells

    def leaf(self, instance):
        cell = self.netlist.instances[instance][0]
        return self.netlist.is_register(instance) or cell.startswith(self.leaf_cells)

    def cone(self, net, cells=None):
        """Instances that compute net from the leaves."""
        cells = set() if cells is None else cells
        stack = [net]
        while stack:
            net = stack.pop()
            if constant(net) or net not in self.netlist.driver:
                continue
            instance, _ = self.netlist.driver[net]
            if instance in cells or self.leaf(instance):
                continue
            cells.add(instance)
            cell, pins = self.netlist.instances[instance]
            for pin, input_net in pins.items():
                if self.netlist.directions[cell][pin] == "input":
                    stack.append(input_net)
        return cells
