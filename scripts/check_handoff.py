#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import struct
import subprocess
import sys
import tempfile
from multiprocessing.pool import ThreadPool

# VERILOG PORTS
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)

# LEF
MACRO = re.compile(r"^MACRO (\S+)$(.*?)^END \1$", re.M | re.S)
PIN = re.compile(r"^  PIN (\S+)$(.*?)^  END \1$", re.M | re.S)
LAYER_SHAPES = re.compile(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)*)")
RECT = re.compile(r"RECT\s+(?:MASK \d+\s+)?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")

# LIBERTY
LIBERTY_PIN = re.compile(r'\bpin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r"timing_type\s*:\s*(\w+)")
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)

# SDC
# A hand-off SDC is one file of numbers: it reads no other file and asks the
# timer for no arrival.
OUTSIDE = re.compile(r"^\s*(source|read_sdc|include|exec|open|load|package)\b|at_mean_arrival|mean_clock_arrival|-reference_pin"
                     r"|::clock_arrival|\$::env|/opt/|\$FLOW_HOME|\$PDK_ROOT", re.M)
SLACK_TOLERANCE = 0.01  # ps

TIMER = """
suppress_msg 1212
foreach library [split [string trim [read [open {libraries}]]] \\n] {{ read_liberty $library }}
read_verilog {netlist}
link_design {design}
read_spef {spef}
puts SDC_READ_START
if {{[catch {{ read_sdc {sdc} }} message]}} {{
  puts "SDC_ERROR $message"
  exit 1
}}
puts SDC_READ_END
read_spef {spef}
check_setup -verbose -no_input_delay -no_output_delay
puts SETUP_CHECKED
foreach port [concat [all_inputs] [all_outputs]] {{
  puts [list PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}}
puts TIMED
"""
MISSING_DELAY = re.compile(r"^Warning: There (?:is|are) (\d+) (input|output) ports? missing set_(?:input|output)_delay")


def slack_value(text):
    return math.inf if text.upper() in ("INF", "1E+30", "1.0E+30") or float(text) >= 1e29 else float(text)


def time_sdc(folder, design, sdc, libraries, timeout):
    """Problems of an SDC read with the hand-off netlist and SPEF, and the port slacks"""
    with tempfile.TemporaryDirectory() as work:
        script = pathlib.Path(work) / "time.tcl"
        script.write_text(TIMER.format(libraries=libraries.resolve(), netlist=(folder / f"{design}.v").resolve(),
                                       design=design, spef=(folder / f"{design}.spef").resolve(), sdc=sdc.resolve()))
        try:
            done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], cwd=work,
                                  capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return [f"sta timed out after {timeout} s"], {}, ""
        except OSError as error:
            return [f"cannot start sta: {error}"], {}, ""
    output = done.stdout + done.stderr
    lines = output.splitlines()
    problems = []
    if done.returncode:
        problems.append(f"sta exited with {done.returncode}")
    for marker in ("SDC_READ_END", "SETUP_CHECKED", "TIMED"):
        if marker not in lines:
            problems.append(f"sta stopped before {marker}")
            break
    problems += [line for line in lines if line.startswith("SDC_ERROR") or re.search(r"^Error|\[ERROR", line)][:5]
    if "SDC_READ_START" in lines and "SDC_READ_END" in lines:
        reading = lines[lines.index("SDC_READ_START") + 1:lines.index("SDC_READ_END")]
        problems += [f"while reading: {line}" for line in reading if re.match(r"^(Warning|\[WARNING)", line)][:5]
    current = None
    for line in lines:
        match = MISSING_DELAY.match(line)
        if match:
            current = match.group(2)
            problems.append(f"{match.group(1)} {current} ports without a delay")
        elif current and line.startswith("  "):
            problems.append(f"  {line.strip()}")
        else:
            current = None
    slacks = {}
    for line in lines:
        if line.startswith("PORT "):
            _, port, late, early = line.split()
            slacks[port.strip("{}")] = (slack_value(late), slack_value(early))
    if not slacks and not problems:
        problems.append("no port slack reported")
    return problems, slacks, output


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        port, late, early = line.split()
        slacks[port.strip("{}")] = (slack_value(late), slack_value(early))
    return slacks


def netlist_ports(text, design):
    module = re.search(r"^module " + re.escape(design) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    ports = {}
    for direction, msb, lsb, name in DECLARATION.findall(module.group(1)):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def lef_layers(body):
    layers = {}
    for layer, shapes in LAYER_SHAPES.findall(body):
        layers.setdefault(layer, []).extend(tuple(float(value) for value in rect) for rect in RECT.findall(shapes))
    return layers


class LibertyGroup:
    def __init__(self, kind, names, parent):
        self.kind = kind
        self.name = names[0] if names else ""
        self.simple = {}
        self.complex = []
        self.children = []
        self.parent = parent

    def attribute(self, name):
        """A simple attribute of the group, or else of the groups around it"""
        group = self
        while group is not None:
            if name in group.simple:
                return group.simple[name]
            group = group.parent
        return None


def liberty_tree(text):
    tokens = [token.strip('"') if token.startswith('"') else token
              for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*")]
    root = LibertyGroup("file", [], None)
    current = root
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if current is root:
                raise ValueError("unbalanced '}'")
            current = current.parent
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            current.simple[token] = tokens[index + 2] if index + 2 < len(tokens) else ""
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [item for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = LibertyGroup(token, arguments, current)
                current.children.append(group)
                current = group
                index = close + 2
            else:
                current.complex.append((token, arguments))
                index = close + 1
        else:
            raise ValueError(f"unexpected {token!r} in {current.kind}({current.name})")
    if current is not root:
        raise ValueError(f"{current.kind}({current.name}) is not closed")
    return root


def liberty_supply(text, design, power, ground):
    """Problems with the supply pins of a model, and the count of related signal pins"""
    root = liberty_tree(text)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        return [f"{len(libraries)} library groups"], 0
    library = libraries[0]
    cells = [group for group in library.children if group.kind == "cell" and group.name == design]
    if len(cells) != 1:
        return [f"{len(cells)} cells {design}"], 0
    cell = cells[0]
    problems = []

    maps = {}
    for name, arguments in library.complex:
        if name == "voltage_map" and len(arguments) == 2:
            maps[arguments[0]] = float(arguments[1])
    nominal = library.simple.get("nom_voltage")
    expected = {power: float(nominal) if nominal else None, ground: 0.0}
    for name, voltage in expected.items():
        if name not in maps:
            problems.append(f"no voltage_map for {name}")
        elif voltage is not None and abs(maps[name] - voltage) > 1e-6:
            problems.append(f"voltage_map {name} is {maps[name]} V, not {voltage} V")
    if nominal is None:
        problems.append("no nom_voltage")

    supplies = {group.name: group for group in cell.children if group.kind == "pg_pin"}
    for name, kind in ((power, "primary_power"), (ground, "primary_ground")):
        group = supplies.get(name)
        if group is None:
            problems.append(f"no pg_pin {name}")
            continue
        if group.simple.get("pg_type") != kind:
            problems.append(f"pg_pin {name} has pg_type {group.simple.get('pg_type')}, not {kind}")
        if group.simple.get("voltage_name") not in maps:
            problems.append(f"pg_pin {name} names voltage {group.simple.get('voltage_name')}, which has no voltage_map")

    signals = []
    for group in cell.children:
        if group.kind == "pin":
            signals.append(group)
        elif group.kind in ("bus", "bundle"):
            signals.extend(child for child in group.children if child.kind == "pin")
    plain = [group.name for group in signals if group.name in (power, ground)]
    if plain:
        problems.append(f"{plain} are signal pins")
    related = [group.name for group in signals if group.name not in (power, ground)
               and group.attribute("related_power_pin") == power and group.attribute("related_ground_pin") == ground]
    unrelated = [group.name for group in signals if group.name not in related]
    if unrelated:
        problems.append(f"{len(unrelated)} pins not related to {power} and {ground}: {unrelated[:5]}")
    return problems, len(related)


def liberty_tables(text, design):
    """{(pin, related pin, timing type, table): values} of the design's cell"""
    libraries = [group for group in liberty_tree(text).children if group.kind == "library"]
    cells = [group for library in libraries for group in library.children if group.kind == "cell" and group.name == design]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells {design}")
    tables = {}
    pins = [group for group in cells[0].children if group.kind == "pin"]
    pins += [child for group in cells[0].children if group.kind in ("bus", "bundle") for child in group.children if child.kind == "pin"]
    for pin in pins:
        for timing in (group for group in pin.children if group.kind == "timing"):
            for table in timing.children:
                values = [arguments for name, arguments in table.complex if name == "values"]
                key = (pin.name, timing.attribute("related_pin"), timing.simple.get("timing_type"), table.kind)
                if key in tables:
                    raise ValueError(f"two {' '.join(map(str, key))} tables")
                tables[key] = [float(value) for row in values for item in row for value in item.split(",")]
    return tables


def liberty_min_pair(model, minimum, design):
    """Problems of a min library against its model, and the count of earlier tables"""
    latest = liberty_tables(model, design)
    earliest = liberty_tables(minimum, design)
    problems = []
    if set(latest) != set(earliest):
        problems.append(f"tables only in the model {sorted(set(latest) - set(earliest))[:3]}, "
                        f"only in the min library {sorted(set(earliest) - set(latest))[:3]}")
    earlier = 0
    for key in sorted(set(latest) & set(earliest)):
        pin, related, kind, table = key
        if kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
            if len(latest[key]) != len(earliest[key]) or any(low > high for low, high in zip(earliest[key], latest[key])):
                problems.append(f"{pin} {table} from {related} later than the model's")
            else:
                earlier += 1
        elif latest[key] != earliest[key]:
            problems.append(f"{pin} {kind} {table} differs from the model's")
        if len(problems) > 5:
            break
    if not earlier:
        problems.append("no clock-to-output tables")
    return problems, earlier


def gds_top_cells(path):
    defined = set()
    referenced = set()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if record == 0x0606:
            defined.add(data[offset + 4:offset + length].rstrip(b"\0").decode())
        elif record == 0x1206:
            referenced.add(data[offset + 4:offset + length].rstrip(b"\0").decode())
        elif record == 0x0400:
            return sorted(defined - referenced)
        offset += length
    return None


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of a block against its netlist.")
    parser.add_argument("folder", help="hand-off folder, e.g. build/handoff")
    parser.add_argument("--design", default="lsu_early")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--signal-layers", nargs="+", default=[f"M{level}" for level in range(1, 8)])
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--power-pin", default="VDD")
    parser.add_argument("--ground-pin", default="VSS")
    parser.add_argument("--records", help="folder of the SDC writer's library lists and port slacks; default: FOLDER/work")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    design = args.design
    results = []

    def record(name, passed, detail):
        results.append((name, "PASS" if passed else "FAIL", detail))

    # VIEWS
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.spef"]
    models = {}
    for corner in args.corners:
        models[corner] = f"{design}_{corner}.lib"
        models[f"{corner}_min"] = f"{design}_{corner}_min.lib"
    names += list(models.values())
    names += [f"{design}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]
    texts = {}
    for name in names:
        path = folder / name
        if not path.is_file():
            record(f"view/{name}", False, "missing")
            continue
        size = path.stat().st_size
        record(f"view/{name}", size > 0, f"{size} bytes")
        if size and not name.endswith(".gds"):
            texts[name] = path.read_text(errors="replace")

    # NETLIST
    ports = None
    netlist = texts.get(f"{design}.v")
    if netlist is not None:
        ports = netlist_ports(netlist, design)
        if ports:
            counts = {kind: sum(1 for value in ports.values() if value == kind) for kind in ("input", "output", "inout")}
            record("netlist", True, f"module {design}, {counts['input']} input and {counts['output']} output bits")
        else:
            record("netlist", False, f"no module {design} with ports")

    # LAYOUT
    gds = folder / f"{design}.gds"
    if gds.is_file() and gds.stat().st_size:
        tops = gds_top_cells(gds)
        record("gds", tops == [design], f"top cells {tops}" if tops is not None else "no end of library record")

    lef = texts.get(f"{design}.lef")
    if lef is not None:
        macro = MACRO.search(lef)
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M) if macro else None
        if not (macro and macro.group(1) == design and size and re.search(r"^\s*CLASS BLOCK ;", macro.group(2), re.M)):
            record("lef_macro", False, f"no MACRO {design} of CLASS BLOCK with a SIZE")
        else:
            width, height = float(size.group(1)), float(size.group(2))
            record("lef_macro", True, f"{design}, {width} x {height} um")
            body = macro.group(2)
            pins = {name: (text, lef_layers(text)) for name, text in PIN.findall(body)}

            # Signal pins, one for every port bit, on a signal layer and the outline
            if ports is not None:
                missing, inside, wrong_layer = [], [], []
                for port in ports:
                    if port not in pins:
                        missing.append(port)
                        continue
                    layers = pins[port][1]
                    if not layers or any(layer not in args.signal_layers for layer in layers):
                        wrong_layer.append(port)
                    rects = [rect for shapes in layers.values() for rect in shapes]
                    on_edge = any(rect[0] <= 0 or rect[1] <= 0 or rect[2] >= width or rect[3] >= height for rect in rects)
                    if not on_edge:
                        inside.append(port)
                detail = f"{len(ports)} ports, missing {missing[:5]}, off the outline {inside[:5]}, off the signal layers {wrong_layer[:5]}"
                record("lef_pins", not (missing or inside or wrong_layer),
                       detail if (missing or inside or wrong_layer) else f"{len(ports)} ports on the outline and the signal layers")

            # Supply pins on every supply layer
            for use in ("POWER", "GROUND"):
                supplies = [name for name, (text, layers) in pins.items() if re.search(rf"USE {use} ;", text)]
                covered = {layer for name in supplies for layer, shapes in pins[name][1].items() if shapes}
                absent = [layer for layer in args.supply_layers if layer not in covered]
                record(f"lef_supply/{use.lower()}", bool(supplies) and not absent,
                       f"{supplies} on {sorted(covered)}" + (f", nothing on {absent}" if absent else ""))

            # Obstructions on the signal layers only
            obstruction = re.search(r"^  OBS$(.*?)^  END$", body, re.M | re.S)
            layers = lef_layers(obstruction.group(1)) if obstruction else {}
            absent = [layer for layer in args.signal_layers if not layers.get(layer)]
            blocking = [layer for layer in args.supply_layers if layers.get(layer)]
            record("lef_obstructions", not absent and not blocking,
                   f"signal layers without obstruction {absent}, supply layers with obstruction {blocking}"
                   if absent or blocking else f"{', '.join(args.signal_layers)} blocked, {', '.join(args.supply_layers)} free")

    # TIMING MODELS
    for corner, name in models.items():
        liberty = texts.get(name)
        if liberty is None:
            continue
        cell = re.search(r'\bcell\s*\(\s*"?' + re.escape(design) + r'"?\s*\)\s*\{', liberty)
        record(f"liberty_cell/{corner}", bool(cell), f"cell {design}" if cell else f"no cell {design}")
        if not cell or ports is None:
            continue
        starts = [(match.group(1), match.end()) for match in LIBERTY_PIN.finditer(liberty, cell.end())]
        bodies = {}
        for index, (name, start) in enumerate(starts):
            end = starts[index + 1][1] if index + 1 < len(starts) else len(liberty)
            bodies[name] = liberty[start:end]
        missing = [port for port in ports if port not in bodies]
        record(f"liberty_ports/{corner}", not missing,
               f"missing {len(missing)}: {missing[:5]}" if missing else f"{len(ports)} ports")
        # Every output comes from a register, so each must have a clock-to-output arc.
        untimed = [port for port, direction in ports.items()
                   if direction == "output" and port in bodies and "rising_edge" not in TIMING_TYPE.findall(bodies[port])]
        record(f"liberty_arcs/{corner}", not untimed,
               f"outputs without clock-to-output {untimed[:5]}" if untimed else "every output has a clock-to-output arc")

        # Supply pins for a power-aware flow above
        try:
            problems, related = liberty_supply(liberty, design, args.power_pin, args.ground_pin)
        except ValueError as error:
            problems, related = [f"unreadable: {error}"], 0
        record(f"liberty_supply/{corner}", not problems,
               "; ".join(problems) if problems else
               f"pg_pin {args.power_pin} and {args.ground_pin} with voltage_map, {related} signal pins related to them")

    # The min library must differ from the model only in earlier clock-to-output tables.
    for corner in args.corners:
        pair = [texts.get(models[label]) for label in (corner, f"{corner}_min")]
        if None in pair:
            continue
        try:
            problems, earlier = liberty_min_pair(*pair, design)
        except ValueError as error:
            problems, earlier = [f"unreadable: {error}"], 0
        record(f"liberty_min/{corner}", not problems,
               "; ".join(problems) if problems else f"{earlier} clock-to-output tables no later than the model's, every other table equal")

    # PARASITICS AND CONSTRAINTS
    spef = texts.get(f"{design}.spef")
    if spef is not None:
        named = re.search(r'^\*DESIGN\s+"?' + re.escape(design) + r'"?\s*$', spef, re.M)
        nets = len(re.findall(r"^\*D_NET ", spef, re.M))
        record("spef", bool(named) and nets > 0, f"design {'named' if named else 'not named'}, {nets} nets")
    records = pathlib.Path(args.records) if args.records else folder / "work"
    timed = {}
    for mode in args.modes:
        for corner in args.corners:
            name = f"{design}_{mode}_{corner}.sdc"
            sdc = texts.get(name)
            if sdc is None:
                continue
            clocks = re.findall(r"^\s*create_clock\b.*-name (\S+)", sdc, re.M)
            outside = sorted({match.group(0).strip() for match in OUTSIDE.finditer(sdc)})
            record(f"sdc_standalone/{mode}_{corner}", bool(clocks) and not outside,
                   f"clocks {clocks}" + (f", reads or asks for what the hand-off does not hold: {outside}" if outside else ", numbers only"))
            libraries = records / f"{design}_{corner}_libraries.txt"
            absent = [str(libraries)] if not libraries.is_file() else []
            absent += [view for view in (f"{design}.v", f"{design}.spef") if view not in texts]
            if absent:
                record(f"sdc_timer/{mode}_{corner}", False, f"nothing to time it on: no {', '.join(absent)}")
                continue
            timed[(mode, corner)] = (folder / name, libraries)

    # The timer runs of every mode and corner, side by side
    with ThreadPool(len(timed) or 1) as pool:
        runs = dict(zip(timed, pool.starmap(lambda sdc, libraries: time_sdc(folder, design, sdc, libraries, args.timeout),
                                            timed.values())))
    for (mode, corner), (problems, slacks, output) in runs.items():
        record(f"sdc_timer/{mode}_{corner}", not problems,
               "; ".join(problems[:8]) if problems else f"read with the netlist and SPEF, {len(slacks)} ports, every port with its delay")
        closed = records / f"{design}_{mode}_{corner}_ports.txt"
        if problems:
            continue
        if not closed.is_file():
            record(f"sdc_budgets/{mode}_{corner}", False, f"no {closed}")
            continue
        wanted = read_slacks(closed)
        missing = sorted(set(wanted) - set(slacks))
        moved = []
        largest = 0.0
        for port in sorted(set(wanted) & set(slacks)):
            for side, got, was in zip(("setup", "hold"), slacks[port], wanted[port]):
                if math.isinf(got) or math.isinf(was):
                    if got != was:
                        moved.append(f"{port} {side} {got} against {was}")
                    continue
                largest = max(largest, abs(got - was))
                if abs(got - was) > SLACK_TOLERANCE:
                    moved.append(f"{port} {side} {got:.3f} against {was:.3f} ps")
        record(f"sdc_budgets/{mode}_{corner}", not missing and not moved,
               f"missing {missing[:5]}, {len(moved)} port slacks moved: {moved[:5]}" if missing or moved else
               f"{len(wanted)} port slacks as closed (largest difference {largest:.4f} ps)")

    failed = [row for row in results if row[1] == "FAIL"]
    for name, verdict, detail in results:
        print(f"{verdict:4} {name}: {detail}")
    print(f"check_handoff: {'FAIL' if failed else 'PASS'}, {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
