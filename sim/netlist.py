# Gate netlist reader

import os
import re

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

MACRO_PINS = {
    "fakeram_256x64": {"rd_out": "output", "addr_in": "input", "we_in": "input",
                       "wd_in": "input", "clk": "input", "ce_in": "input"},
    "fakeram7_256x32": {"rd_out": "output", "addr_in": "input", "we_in": "input",
                        "wd_in": "input", "clk": "input", "ce_in": "input"},
}

TOKEN = re.compile(r"\\\S+|[A-Za-z0-9_$']+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def kit_model_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    path = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    for name in KIT_MODELS:
        if not os.path.isfile(os.path.join(path, name)):
            raise NetlistError(f"kit model {name} is missing from {path}")
    return path


def read_kit_models(path):
    """Return {module: [(port, direction), ...]} for every kit cell model."""
    models = {}
    for name in KIT_MODELS:
        text = open(os.path.join(path, name)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            module, ports, body = match.group(1), match.group(3), match.group(4)
            order = [p.strip() for p in ports.split(",")] if ports else []
            direction = {}
            for decl in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in decl.group(2).split(","):
                    direction[port.strip()] = decl.group(1)
            missing = [p for p in order if p not in direction]
            if missing:
                raise NetlistError(f"{name}: no direction for {module} ports {missing}")
            models[module] = [(p, direction[p]) for p in order]
    return models


def net_name(tokens):
    """Turn the tokens of one connection into a net name, or None for a constant."""
    if not tokens:
        return None
    if len(tokens) == 1:
        token = tokens[0]
        if token.startswith("\\"):
            return token[1:]
        if "'" in token or token.isdigit():
            return None
        return token
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        base = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
        return f"{base}[{tokens[2]}]"
    return " ".join(tokens)


class Netlist:
    """Instances, their pin nets and the assigns of one flat module."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} does not exist")
        self.path = path
        self.text = open(path).read()
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        self._parse()

    def _parse(self):
        tokens = [t for t in TOKEN.findall(self.text) if not t.startswith(("//", "/*"))]
        modules = [i for i, t in enumerate(tokens) if t == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: expected one module, found {len(modules)}")
        position = modules[0] + 1
        self.module = tokens[position]
        while tokens[position] != ";":
            position += 1
        position += 1
        count = len(tokens)
        while position < count:
            statement_start = position
            while position < count and tokens[position] != ";":
                position += 1
            statement = tokens[statement_start:position]
            position += 1
            if not statement or statement[0] == "endmodule":
                if statement and len(statement) > 1:
                    raise NetlistError(f"{self.path}: text after endmodule")
                continue
            keyword = statement[0]
            if keyword in ("input", "output"):
                self._declare(keyword, statement[1:])
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                equals = statement.index("=")
                self.assigns.append((net_name(statement[1:equals]), net_name(statement[equals + 1:])))
            else:
                self._instance(statement)

    def _declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        target = self.inputs if direction == "input" else self.outputs
        for name in [t for t in tokens if t != ","]:
            name = name.lstrip("\\")
            if width is None:
                target.add(name)
            else:
                low, high = sorted(width)
                for bit in range(low, high + 1):
                    target.add(f"{name}[{bit}]")

    def _instance(self, tokens):
        cell, name = tokens[0], tokens[1].lstrip("\\")
        if tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError(f"{self.path}: cannot read the statement of {cell} {name}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"{self.path}: cannot read the pins of {name}")
            pin = tokens[position + 1]
            depth, end = 1, position + 3
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = tokens[position + 3:end - 1]
            position = end
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def cell_types(self):
        return sorted({cell for cell, _ in self.instances.values()})

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        if pin not in pins:
            return None
        return net_name(pins[pin])

    def drivers(self, models):
        """Map each net to its (instance, pin) driver, or ('assign', source)."""
        driver = {}
        for name, (cell, pins) in self.instances.items():
            directions = dict(models.get(kit_name(cell), [])) or MACRO_PINS.get(cell, {})
            for pin, tokens in pins.items():
                if directions.get(pin) != "output":
                    continue
                net = net_name(tokens)
                if net is None or " " in net:
                    continue
                if net in driver:
                    raise NetlistError(f"net {net} has two drivers: {driver[net]} and {(name, pin)}")
                driver[net] = (name, pin)
        for target, source in self.assigns:
            if target in driver:
                raise NetlistError(f"net {target} has two drivers")
            driver[target] = ("assign", source)
        return driver


def kit_name(cell):
    """The kit's RVT model for an LVT or SLVT cell name."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def replace_pin(text, instance, pin, connection):
    """Return the netlist text with one pin of one instance reconnected."""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", re.M)
    found = pattern.search(text)
    if not found:
        raise NetlistError(f"instance {instance} is not in the netlist")
    end = text.index(");", found.end())
    statement = text[found.start():end]
    pin_pattern = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    match = pin_pattern.search(statement)
    if not match:
        raise NetlistError(f"instance {instance} has no connection on {pin}")
    start = found.start() + match.start()
    return text[:start] + f".{pin}({connection})" + text[found.start() + match.end():]
