#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DIRECTION = re.compile(r"^([ \t]*)direction\s*:\s*(\w+)\s*;[ \t]*\n", re.M)
NOMINAL_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)\s*;[ \t]*\n", re.M)
UNTERMINATED = re.compile(r"^([ \t]*\w+[ \t]*:[ \t]*[^;{}\n]*?)[ \t]*$", re.M)
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', re.M)
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"\s*\)')
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?([\w$]+)\s*;", re.M)


class Group:
    def __init__(self, kind, name, start, body, parent):
        self.kind = kind
        self.name = name
        self.start = start
        self.body = body
        self.end = None
        self.parent = parent
        self.children = []


def parse(text):
    root = Group("file", None, 0, 0, None)
    current = root
    statement = 0
    index = 0
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1) + 1
            continue
        if character == ";":
            statement = index + 1
        elif character == "{":
            header = text[statement:index]
            match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$', header)
            if not match:
                raise ValueError(f"unreadable group header {header.strip()!r}")
            start = statement + len(header) - len(header.lstrip())
            group = Group(match.group(1), match.group(2), start, index + 1, current)
            current.children.append(group)
            current = group
            statement = index + 1
        elif character == "}":
            if current is root:
                raise ValueError(f"unbalanced brace at offset {index}")
            current.end = index + 1
            current = current.parent
            statement = index + 1
        index += 1
    if current is not root:
        raise ValueError(f"group {current.kind}({current.name}) is not closed")
    return root


def own_text(text, group):
    """The group's body up to its first child group"""
    stop = group.children[0].start if group.children else group.end - 1
    return text[group.body:stop]


def line_start(text, offset):
    return text.rfind("\n", 0, offset) + 1


def apply(text, edits):
    """Edits are (offset, length replaced, new text). A removal and an
    insertion at one offset: the removal goes first."""
    for offset, length, new in sorted(edits, key=lambda edit: edit[:2], reverse=True):
        text = text[:offset] + new + text[offset + length:]
    return text


def model_cell(text, design):
    root = parse(text)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library.children if group.kind == "cell" and group.name == design]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {design}")
    return library, cells[0]


def signal_groups(cell):
    groups = []
    for group in cell.children:
        if group.kind in ("pin", "bus", "bundle"):
            groups.append(group)
            groups.extend(child for child in group.children if child.kind == "pin")
    return groups


# SUPPLY PINS
def pg_pin(indent, name, kind):
    return (f'{indent}pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n'
            f'{indent}  pg_type : {kind};\n{indent}}}\n')


def supply(text, design, power, ground):
    # Complete the simple attributes that the writer leaves without a semicolon.
    text = UNTERMINATED.sub(r"\1;", text)

    library, cell = model_cell(text, design)
    if any(group.kind == "pg_pin" for group in cell.children):
        raise ValueError(f"cell {design} already has pg_pin groups")
    nominal = NOMINAL_VOLTAGE.search(own_text(text, library))
    if not nominal:
        raise ValueError("no nom_voltage in the library")
    edits = [(library.body + nominal.end(), 0,
              f"  voltage_map ({power}, {float(nominal.group(1)):g});\n  voltage_map ({ground}, 0);\n")]

    # Supply pins at the head of the cell, in place of the plain pins
    supplies = {power: "primary_power", ground: "primary_ground"}
    for group in cell.children:
        if group.kind == "pin" and group.name in supplies:
            start = line_start(text, group.start)
            end = text.find("\n", group.end) + 1 or group.end
            edits.append((start, end - start, ""))
    signals = [group for group in signal_groups(cell) if group.name not in supplies]
    if not signals:
        raise ValueError(f"cell {design} has no signal pins")
    head = line_start(text, cell.children[0].start)
    indent = text[head:cell.children[0].start]
    edits.append((head, 0, "".join(pg_pin(indent, name, kind) for name, kind in supplies.items())))

    for group in signals:
        direction = DIRECTION.search(own_text(text, group))
        if not direction:
            raise ValueError(f"{group.kind}({group.name}) has no direction")
        indent = direction.group(1)
        edits.append((group.body + direction.end(), 0,
                      f'{indent}related_power_pin : "{power}";\n{indent}related_ground_pin : "{ground}";\n'))
    return apply(text, edits), f"{power} and {ground} as supply pins, {len(signals)} pin and bus groups related to them"


# MIN LIBRARY
def read_early(path):
    """{(port, clock pin, timing type, transition): latest less earliest arrival}"""
    early = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.replace("{", "").replace("}", "").split()
        if len(fields) != 5:
            raise ValueError(f"{path} line {number}: {line!r}")
        early[tuple(fields[:4])] = float(fields[4])
    return early


def minimum(text, design, early):
    library, cell = model_cell(text, design)
    edits = [(library.start, library.body - library.start, f"library ({library.name}_min) {{")]
    used = set()
    for pin in signal_groups(cell):
        if pin.kind != "pin":
            continue
        for timing in (group for group in pin.children if group.kind == "timing"):
            attributes = dict(SIMPLE.findall(own_text(text, timing)))
            kind = attributes.get("timing_type")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.children:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                key = (pin.name, attributes.get("related_pin"), kind, table.kind[len("cell_"):])
                if key not in early:
                    raise ValueError(f"no earliest arrival for {' '.join(map(str, key))}")
                used.add(key)
                values = VALUES.search(text, table.body, table.end)
                shifted = ",".join(f"{float(value) - early[key]:.5f}" for value in values.group(1).split(","))
                edits.append((values.start(1), len(values.group(1)), shifted))
    unused = sorted(set(early) - used)
    if unused:
        raise ValueError(f"{len(unused)} earliest arrivals match no clock-to-output table, e.g. {' '.join(unused[0])}")
    if not used:
        raise ValueError("no clock-to-output tables")
    shift = max(early.values())
    return apply(text, edits), f"{len(used)} clock-to-output tables earlier by up to {shift:.1f} ps"


# WRAPPER
def wrapper(netlist, design):
    module = re.search(r"^module " + re.escape(design) + r"\b(.*?)^endmodule", netlist, re.M | re.S)
    if not module:
        raise ValueError(f"no module {design} in the netlist")
    ports = DECLARATION.findall(module.group(1))
    if not ports:
        raise ValueError(f"module {design} declares no ports")
    names = [name for _, _, name in ports]
    lines = [f"module {design}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {design} u_model (\n    {connections});", "endmodule", ""]
    return "\n".join(lines), f"one {design} model"


def main():
    parser = argparse.ArgumentParser(description="Completes the Liberty timing model that write_timing_model writes.")
    parser.add_argument("--design", default="lsu_early")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("supply", help="declares the supply pins and relates every signal pin to them")
    step.add_argument("model")
    step.add_argument("out")
    step.add_argument("--power", default="VDD")
    step.add_argument("--ground", default="VSS")
    step = steps.add_parser("min", help="writes the min library, with the earliest clock-to-output")
    step.add_argument("model")
    step.add_argument("early", help="latest less earliest arrival at each output, from views.tcl")
    step.add_argument("out")
    step = steps.add_parser("wrapper", help="writes a netlist with one instance of the model, for timing it")
    step.add_argument("netlist")
    step.add_argument("out")
    args = parser.parse_args()

    source = args.netlist if args.step == "wrapper" else args.model
    try:
        text = pathlib.Path(source).read_text()
        if args.step == "supply":
            text, summary = supply(text, args.design, args.power, args.ground)
        elif args.step == "min":
            text, summary = minimum(text, args.design, read_early(args.early))
        else:
            text, summary = wrapper(text, args.design)
        if args.step != "wrapper":
            parse(text)
    except (OSError, ValueError) as error:
        sys.exit(f"liberty_model {args.step}: {source}: {error}")
    pathlib.Path(args.out).write_text(text)
    print(f"liberty_model {args.step}: {args.out}, {summary}")


if __name__ == "__main__":
    main()
