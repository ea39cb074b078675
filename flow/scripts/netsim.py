"""Logic simulation of a flat gate netlist, for finding nets by function.

The netlist patch of a metal-only change finds the nets it cuts by what they
compute, not by their names, since synthesis and repair name most nets
themselves. This module reads cell functions from the kit's Liberty files,
takes a netlist as instances with their pin connections, and evaluates it on
many random patterns at once: each net's value is a Python integer with one
bit for each pattern.

Register outputs, macro outputs and input ports are the sources. A flop's
state is its Liberty state variable (IQN for the kit's flops, which hold the
inverse of D), and `register()` gives the value that the RTL register holds.
"""

import gzip
import random
import re


# LIBERTY
def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> dict(inputs, outputs: {pin: function}, state: [vars])."""
    cells = {}
    cell = None
    pin = None
    direction = None
    for path in paths:
        with _open(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "state": []}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    cell["state"] = [match.group(2), match.group(3)]
                    pin = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the names it reads."""
    names = sorted(set(re.findall(r"[A-Za-z_][\w]*", text)))
    expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expr = re.sub(r"(?<=[\w)])\s+(?=[~(A-Za-z_])", " & ", expr)
    if re.search(r"[^\w\s~&|^()]", expr):
        raise ValueError(f"netsim: unparsed Liberty function '{text}'")
    return names, compile("(" + expr.strip() + ")", text, "eval")


# NETLIST
class Netlist:
    """Instances as master and pin -> net, with the Liberty cells they use."""

    def __init__(self, cells):
        self.cells = cells
        self.insts = {}
        self.inputs = []
        # net -> value of every pattern, for tie cells, whose Liberty gives no function
        self.constants = {}

    def add(self, name, master, pins):
        self.insts[name] = (master, dict(pins))

    def driver_pins(self):
        drivers = {}
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is None:
                    if pin not in self._macro_inputs(master):
                        drivers[net] = (name, pin)
                elif pin in cell["outputs"]:
                    drivers[net] = (name, pin)
        return drivers

    def _macro_inputs(self, master):
        return self.macro_inputs.get(master, set())

    macro_inputs = {}

    def sinks(self):
        loads = {}
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is None:
                    if pin in self._macro_inputs(master):
                        loads.setdefault(net, []).append((name, pin))
                elif pin in cell["inputs"]:
                    loads.setdefault(net, []).append((name, pin))
        return loads


class Simulator:
    """Evaluates the netlist on `width` random patterns."""

    def __init__(self, netlist, width=2048, seed=1):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.state = {}
        self.forced = {}
        self._compiled = {}
        self._order()

    def _order(self):
        netlist = self.netlist
        drivers = netlist.driver_pins()
        self.comb = []
        self.sequential = []
        self.macros = []
        pending = {}
        waiting = {}
        self._opaque = {name for name, (master, _) in netlist.insts.items()
                        if master in netlist.cells and None in netlist.cells[master]["outputs"].values()
                        and not netlist.cells[master]["state"]}
        for name, (master, pins) in netlist.insts.items():
            cell = netlist.cells.get(master)
            if cell is None or (cell["outputs"] and None in cell["outputs"].values() and not cell["state"]):
                # macros, and cells such as clock gates whose Liberty gives
                # no function, are sources
                self.macros.append(name)
                continue
            if cell["state"]:
                self.sequential.append(name)
                continue
            if not cell["outputs"]:
                continue
            inputs = [pins.get(pin) for pin in cell["inputs"]]
            count = 0
            for net in set(inputs):
                if net is None or net not in drivers:
                    continue
                driver = drivers[net][0]
                driver_cell = netlist.cells.get(netlist.insts[driver][0])
                if driver_cell is None or driver_cell["state"] or driver in self._opaque:
                    continue
                count += 1
                waiting.setdefault(driver, []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            self.comb.append(name)
            for load in waiting.get(name, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(self.comb) != len(pending):
            raise RuntimeError(f"netsim: {len(pending) - len(self.comb)} cells sit on a combinational loop")

    def _function(self, master, pin):
        key = (master, pin)
        if key not in self._compiled:
            text = self.netlist.cells[master]["outputs"][pin]
            if text is None:
                raise ValueError(f"netsim: {master}/{pin} has no function")
            self._compiled[key] = compile_function(text)
        return self._compiled[key]

    def bits(self):
        return self.random.getrandbits(self.width)

    def run(self, inputs=None):
        """Draws every source at random unless `inputs` or `state` gives it."""
        netlist = self.netlist
        values = dict(netlist.constants)
        inputs = inputs or {}
        for port in netlist.inputs:
            values[port] = inputs.get(port, self.bits())
        for name in self.sequential:
            master, pins = netlist.insts[name]
            cell = netlist.cells[master]
            first, second = cell["state"]
            state = self.state.get(name)
            if state is None:
                state = self.bits()
            env = {first: state, second: ~state & self.mask}
            for pin, text in cell["outputs"].items():
                net = pins.get(pin)
                if net is not None:
                    names, code = self._function(master, pin)
                    values[net] = eval(code, {}, {n: env[n] for n in names}) & self.mask
        for name in self.macros:
            master, pins = netlist.insts[name]
            cell = netlist.cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                output = pin in cell["outputs"] if cell else pin not in netlist._macro_inputs(master)
                if output and net not in netlist.constants:
                    values[net] = inputs.get(net, self.bits())
        for net, value in self.forced.items():
            values[net] = value
        for name in self.comb:
            master, pins = netlist.insts[name]
            cell = netlist.cells[master]
            for pin in cell["outputs"]:
                net = pins.get(pin)
                if net is None:
                    continue
                names, code = self._function(master, pin)
                env = {}
                for n in names:
                    source = pins.get(n)
                    if source is None:
                        raise ValueError(f"netsim: {name}/{n} is not connected")
                    env[n] = values[source]
                if net in self.forced:
                    continue
                values[net] = eval(code, {}, env) & self.mask
        self.values = values
        return values

    def register(self, name):
        """The value the RTL register of flop `name` holds (the inverse of IQN)."""
        master = self.netlist.insts[name][0]
        if self.netlist.cells[master]["state"][0] != "IQN":
            raise ValueError(f"netsim: {name} is a {master}, whose state is not IQN")
        return ~self.state[name] & self.mask

    def set_register(self, name, value):
        master = self.netlist.insts[name][0]
        if self.netlist.cells[master]["state"][0] != "IQN":
            raise ValueError(f"netsim: {name} is a {master}, whose state is not IQN")
        self.state[name] = ~value & self.mask

    def matches(self, target, among=None):
        """Nets equal to target, and nets equal to its inverse."""
        equal, inverse = [], []
        inv = ~target & self.mask
        for net, value in self.values.items():
            if among is not None and net not in among:
                continue
            if value == target:
                equal.append(net)
            elif value == inv:
                inverse.append(net)
        return sorted(equal), sorted(inverse)


def read_verilog(path, netlist):
    """A flat structural netlist as written by OpenROAD or Yosys."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"module\s+\w+\s*\((.*?)\);(.*?)endmodule", text, re.S)
    body = module.group(2)
    for match in re.finditer(r"\binput\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        names = [n.strip() for n in match.group(2).split(",")]
        for n in names:
            if match.group(1):
                high, low = map(int, re.findall(r"\d+", match.group(1)))
                for i in range(min(high, low), max(high, low) + 1):
                    netlist.inputs.append(f"{n}[{i}]")
            else:
                netlist.inputs.append(n)
    for match in re.finditer(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        raise ValueError("netsim: the netlist has assign statements, which this reader does not take")
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, conns = match.group(1), match.group(2), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", conns, re.S):
            net = pin.group(2).strip()
            if net.startswith("{"):
                parts = [p.strip() for p in net[1:-1].split(",")]
                width = len(parts)
                for i, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{width - 1 - i}]"] = _net(part)
            else:
                pins[pin.group(1)] = _net(net) if net else None
        netlist.add(_net(name), master, pins)
    return netlist


def _net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text
