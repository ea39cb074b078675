#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
CHAIN_CLOCKS = {"clk": 7, "hclk": 1}
SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 256

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


# NETLIST READING
# Flat structural Verilog as Yosys and OpenROAD write it: declarations,
# assigns of nets and constants, and cell instances with named connections.
class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}      # name -> (direction, [bit names])
        self.widths = {}     # name -> [bit names], MSB first
        self.cells = {}      # instance -> cell name
        self.pins = {}       # instance -> {pin: net}
        self.parent = {}
        text = COMMENTS.sub(" ", pathlib.Path(path).read_text(errors="replace"))
        tokens = TOKEN.findall(text)
        self._parse(tokens, top)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def _union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def _parse(self, tokens, top):
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = tokens[position + 1].lstrip("\\")
            end = tokens.index("endmodule", position)
            if name == top:
                if found:
                    raise NetlistError(f"module {top} is defined twice")
                found = True
                self._module(tokens[position:end])
            else:
                raise NetlistError(f"module {name} besides {top}: only flat netlists are read")
            position = end + 1
        if not found:
            raise NetlistError(f"no module {top}")

    def _module(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise NetlistError("text after the last ';' of the module")
        instances = []
        for statement in statements[1:]:
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self._declare(statement)
            elif head == "assign":
                instances.append(("assign", statement))
            elif head in ("parameter", "localparam", "specify", "endspecify"):
                raise NetlistError(f"unexpected '{head}' in a flat netlist")
            else:
                instances.append(("instance", statement))
        for kind, statement in instances:
            if kind == "assign":
                self._assign(statement)
            else:
                self._instance(statement)

    def _declare(self, statement):
        direction = statement[0] if statement[0] in ("input", "output", "inout") else None
        rest = statement[1:]
        while rest and rest[0] in ("wire", "reg", "logic", "signed", "tri"):
            rest = rest[1:]
        bits = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
            rest = rest[close + 1:]
        for name in (token for token in rest if token != ","):
            if not (name.startswith("\\") or re.match(r"[A-Za-z_]", name)):
                raise NetlistError(f"cannot read declaration {' '.join(statement)}")
            if bits is not None:
                self.widths[name] = [f"{name} [{bit}]" for bit in bits]
            elif name not in self.widths:
                self.widths[name] = [name]
            if direction:
                self.ports[name] = (direction, self.widths[name])

    def _expression(self, tokens):
        """Bit names of a connection, MSB first; None for a constant bit."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"cannot read {' '.join(tokens)}")
            bits, depth, part = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self._expression(part)
                    part = []
                    continue
                depth += token in "{[("
                depth -= token in "}])"
                part.append(token)
            return bits + self._expression(part)
        constant = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", tokens[0])
        if constant:
            width = int(constant.group(1) or 32)
            return [None] * width
        name = tokens[0]
        if name not in self.widths:
            # Yosys and OpenROAD declare every net, so an undeclared one is a scalar used once.
            self.widths[name] = [name]
        if len(tokens) == 1:
            return list(self.widths[name])
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name} [{int(tokens[2])}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return [f"{name} [{bit}]" for bit in range(msb, lsb + step, step)]
        raise NetlistError(f"cannot read connection {' '.join(tokens)}")

    def _assign(self, statement):
        equals = statement.index("=")
        left = self._expression(statement[1:equals])
        right = self._expression(statement[equals + 1:])
        if len(left) != len(right):
            raise NetlistError(f"width mismatch in {' '.join(statement)}")
        for a, b in zip(left, right):
            if a is not None and b is not None:
                self._union(a, b)

    def _instance(self, statement):
        cell = statement[0].lstrip("\\")
        position = 1
        if statement[position] == "#":
            depth = 0
            for position in range(position + 1, len(statement)):
                depth += statement[position] == "("
                depth -= statement[position] == ")"
                if depth == 0:
                    break
            position += 1
        name = statement[position]
        if statement[position + 1] != "(" or statement[-1] != ")":
            raise NetlistError(f"cannot read instance {' '.join(statement[:8])} ...")
        body = statement[position + 2:-1]
        connections = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"instance {name}: only named connections are read")
            pin = body[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            bits = self._expression(body[index + 3:end])
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = connections

    def connectivity(self):
        """Loads and drivers of every net, by its root."""
        loads, drivers, port_of = {}, {}, {}
        for instance, connections in self.pins.items():
            cell = self.cells[instance]
            for pin, net in connections.items():
                if net is None:
                    continue
                root = self.find(net)
                output = (pin == "QN" and SCAN_FLOP.match(cell)) or (pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell))) \
                    or (pin == "GCLK" and CLOCK_GATE.match(cell))
                (drivers if output else loads).setdefault(root, []).append((instance, pin))
        for name, (direction, bits) in self.ports.items():
            for bit in bits:
                port_of.setdefault(self.find(bit), []).append((direction, bit))
        return loads, drivers, port_of


# CHAIN TRACING
def follow(netlist, loads, port_of, net, parity):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
    found = []
    stack = [(netlist.find(net), parity, 0)]
    while stack:
        root, parity, depth = stack.pop()
        if depth > 64:
            raise NetlistError("buffer tree deeper than 64 levels")
        for direction, bit in port_of.get(root, []):
            if direction == "output" and bit.startswith("scan_out "):
                found.append(("port", bit, parity))
        for instance, pin in loads.get(root, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    stack.append((netlist.find(output), parity ^ bool(INVERTER.match(cell)), depth + 1))
    return found


def clock_root(netlist, drivers, port_of, net):
    """The input port that clocks a pin through buffers and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        root = netlist.find(net)
        inputs = [bit for direction, bit in port_of.get(root, []) if direction == "input"]
        if inputs:
            return inputs[0]
        driving = drivers.get(root, [])
        if len(driving) != 1:
            return None
        instance, pin = driving[0]
        cell = netlist.cells[instance]
        if pin == "GCLK":
            net = netlist.pins[instance].get("CLK")
        elif pin == "Y" and BUFFER.match(cell):
            net = netlist.pins[instance].get("A")
        else:
            return None
    return None


def trace_chains(netlist):
    loads, drivers, port_of = netlist.connectivity()
    scan_in = netlist.ports.get("scan_in", (None, []))[1]
    scan_out = netlist.ports.get("scan_out", (None, []))[1]
    if len(scan_in) != 8 or len(scan_out) != 8:
        raise NetlistError("scan_in and scan_out must be 8 bits wide")
    chains = []
    owner = {}
    for index in range(8):
        chain = {"index": index, "flops": [], "problems": [], "clocks": set(), "parity": None}
        net, parity = f"scan_in [{index}]", 0
        while True:
            found = follow(netlist, loads, port_of, net, parity)
            if not found:
                chain["problems"].append(f"dead end after {chain['flops'][-1] if chain['flops'] else net}")
                break
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found[:4])
                chain["problems"].append(f"forks after {chain['flops'][-1] if chain['flops'] else net} into {names}")
                break
            kind, name, parity = found[0]
            if kind == "port":
                if name != f"scan_out [{index}]":
                    chain["problems"].append(f"ends at {name.replace(' ', '')}")
                chain["parity"] = parity
                break
            if name in owner:
                chain["problems"].append(f"reaches {name} again, which is on chain {owner[name]}")
                break
            owner[name] = index
            chain["flops"].append(name)
            clock = clock_root(netlist, drivers, port_of, netlist.pins[name].get("CLK"))
            chain["clocks"].add(clock or "unknown")
            net, parity = netlist.pins[name].get("QN"), parity ^ 1
            if net is None:
                chain["problems"].append(f"{name} has no QN net")
                break
        if len(chain["clocks"]) > 1:
            chain["problems"].append(f"mixes clocks {', '.join(sorted(chain['clocks']))}")
        chains.append(chain)

    # Full scan: every flop on exactly one chain
    flops = [name for name, cell in netlist.cells.items() if ANY_FLOP.match(cell)]
    unchained = [name for name in flops if name not in owner]
    by_clock = {}
    for chain in chains:
        if len(chain["clocks"]) == 1:
            clock = next(iter(chain["clocks"]))
            by_clock[clock] = by_clock.get(clock, 0) + 1
    return chains, flops, unchained, by_clock


# SIMULATION
def cell_models(out_dir, platform):
    """Kit cell models for every Vt flavour, and the macro models of the testbench."""
    stdcell = pathlib.Path(platform) / "verilog" / "stdcell"
    sources = []
    for name in KIT_CELL_FILES:
        source = stdcell / name
        if not source.is_file():
            raise NetlistError(f"kit cell model {source} is missing")
        sources.append(source)

    # The kit ships RVT models alone. LVT and SLVT cells have the same function,
    # so run-time copies under the other suffixes stand in for them. Flop and
    # latch outputs get 10 ps in these copies, because with zero delay a flop
    # behind a clock gate or clock buffer sees its driver's new value in the
    # same time step and the chain loses a stage.
    files = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            copy = out_dir / f"{source.stem}_{flavour}.v"
            copy.write_text(text)
            files.append(copy)
    files += sorted((ROOT / "tb" / "models").glob("fakeram*.sv"))
    return files


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+\\?([\w$]+)", pathlib.Path(path).read_text(errors="replace"), re.M))
    return names


def run(command, log, timeout):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise NetlistError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{command[0]} timed out after {timeout} s")
    log.write_text(" ".join(map(str, command)) + "\n" + done.stdout + done.stderr)
    return done


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{last}];
  integer cycle;

  lsu_early dut (
{connections}
  );

  // Both clocks run the shift waveform in phase, so that every chain moves one
  // stage per cycle and scan_in changes only on falling edges.
  always #{half} clk = ~clk;
  always #{half} hclk = ~hclk;

  initial begin
    $readmemh("{pattern}", pattern);
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("DONE");
    $finish;
  end
endmodule
"""


def testbench(netlist, cycles, pattern_file):
    lines = []
    for name, (direction, bits) in netlist.ports.items():
        port = name.lstrip("\\")
        if name in ("clk", "hclk", "scan_in", "scan_out"):
            lines.append(f"    .{port}({port})")
        elif name == "scan_en":
            lines.append("    .scan_en(1'b1)")
        elif direction == "input":
            lines.append(f"    .{port}({len(bits)}'d0)")
        else:
            lines.append(f"    .{port}()")
    return TESTBENCH.format(last=cycles - 1, connections=",\n".join(lines),
                            half=SHIFT_PERIOD_NS / 2, pattern=pattern_file)


def measured_delay(pattern, samples, minimum_overlap):
    """Delay and inversion at which the output repeats the input; None if there is none."""
    cycles = len(samples)
    for delay in range(cycles - minimum_overlap + 1):
        for inverted in (0, 1):
            if all(samples[cycle] == pattern[cycle - delay] ^ inverted for cycle in range(delay, cycles)):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", help="stitched netlist, e.g. build/lsu_early/3_scan.v")
    parser.add_argument("--out", default="build/checks/scan_sim", help="work folder")
    parser.add_argument("--top", default="lsu_early")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []

    # Structure
    try:
        netlist = Netlist(args.netlist, args.top)
        chains, flops, unchained, by_clock = trace_chains(netlist)
        models = cell_models(out_dir, args.platform)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scan_shift_sim: FAIL, cannot read {args.netlist}: {error}")
        return 1
    missing = sorted(set(netlist.cells.values()) - defined_modules(models))
    if missing:
        print(f"scan_shift_sim: FAIL, no simulation model for {', '.join(missing[:10])}")
        return 1
    for chain in chains:
        for problem in chain["problems"]:
            failures.append(f"chain {chain['index']} {problem}")
    if unchained:
        failures.append(f"{len(unchained)} of {len(flops)} flops are on no chain, e.g. {', '.join(unchained[:3])}")
    if by_clock != CHAIN_CLOCKS:
        failures.append(f"chains by clock are {by_clock}, expected {CHAIN_CLOCKS}")

    # Pattern longer than the longest chain
    # A broken chain counts with the stages traced up to the break. It fails
    # anyway, and a longer run would not tell more.
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generators = [random.Random(args.seed * 100 + index) for index in range(8)]
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    pattern_file = out_dir / "pattern.hex"
    pattern_file.write_text("".join(f"{sum(patterns[i][cycle] << i for i in range(8)):02x}\n" for cycle in range(cycles)))
    bench = out_dir / "scan_shift_tb.v"
    bench.write_text(testbench(netlist, cycles, pattern_file.resolve()))

    # Compile and shift
    simulation = out_dir / "scan_shift.vvp"
    try:
        compiled = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(simulation), str(bench),
                        *map(str, models), str(pathlib.Path(args.netlist).resolve())],
                       out_dir / "iverilog.log", args.timeout)
        if compiled.returncode:
            print(f"scan_shift_sim: FAIL, iverilog exited with {compiled.returncode} (see {out_dir / 'iverilog.log'})")
            return 1
        shifted = run(["vvp", "-n", str(simulation)], out_dir / "vvp.log", args.timeout)
    except NetlistError as error:
        print(f"scan_shift_sim: FAIL, {error}")
        return 1
    samples = {}
    done = False
    for line in shifted.stdout.splitlines():
        match = re.match(r"^OUT (\d+) ([01xz]{8})$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)
        elif line == "DONE":
            done = True
        elif not re.search(r"\$finish called at", line):
            print(f"scan_shift_sim: FAIL, unexpected simulator line: {line}")
            return 1
    if shifted.returncode or not done or sorted(samples) != list(range(cycles)):
        print(f"scan_shift_sim: FAIL, the simulation did not finish all {cycles} cycles (see {out_dir / 'vvp.log'})")
        return 1

    # Compare each scan_out with its scan_in
    print(f"{'chain':>5} {'clock':>6} {'traced':>7} {'measured':>9} {'inversion':>10}")
    for chain in chains:
        index = chain["index"]
        values = [samples[cycle][7 - index] for cycle in range(cycles)]
        bits = [int(value) if value in "01" else -1 for value in values]
        found = measured_delay(patterns[index], bits, EXTRA_CYCLES // 2)
        clock = ",".join(sorted(chain["clocks"])) or "-"
        length = len(chain["flops"]) if not chain["problems"] else None
        expected = None if length is None else chain["parity"]
        print(f"{index:>5} {clock:>6} {length if length is not None else '-':>7} "
              f"{found[0] if found else '-':>9} {('yes' if found[1] else 'no') if found else '-':>10}")
        if found is None:
            unknown = sum(bit < 0 for bit in bits[longest:])
            failures.append(f"scan_out[{index}] is no delayed copy of scan_in[{index}]"
                            + (f" ({unknown} unknown samples after cycle {longest})" if unknown else ""))
        elif length is not None and (found[0] != length or found[1] != expected):
            failures.append(f"scan_out[{index}] follows scan_in[{index}] after {found[0]} cycles"
                            f"{' inverted' if found[1] else ''}, the netlist has {length} stages"
                            f"{' inverting' if expected else ''}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan_shift_sim: FAIL, {len(failures)} problem(s) in {args.netlist}")
        return 1
    print(f"scan_shift_sim: PASS, 8 chains through all {len(flops)} flops of {args.netlist}, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
