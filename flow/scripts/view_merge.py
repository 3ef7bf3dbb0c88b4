#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

CONSTRAINT_TYPES = ("setup_rising", "hold_rising")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
OUTPUT_TYPES = ("rising_edge", "falling_edge")
OUTPUT_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
TEMPLATE = "input_slew_template"
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class MergeError(Exception):
    pass


class Attribute:
    def __init__(self, name, value, start, end):
        self.name = name
        self.value = value
        self.start = start
        self.end = end


class Group:
    def __init__(self, name, args, start, line):
        self.name = name
        self.args = args
        self.start = start
        self.line = line
        self.end = None
        self.children = []

    def groups(self, name):
        return [child for child in self.children if isinstance(child, Group) and child.name == name]

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, Attribute) and child.name == name:
                return child.value
        return None


class Parser:
    token = re.compile(r'\s+|/\*.*?\*/|\\\n', re.S)
    word = re.compile(r'[A-Za-z0-9_.\-+\[\]!]+')

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.position = 0
        self.newlines = [match.start() for match in re.finditer("\n", text)]

    def line(self, position):
        return bisect.bisect_left(self.newlines, position) + 1

    def fail(self, message):
        raise MergeError(f"{self.path}:{self.line(self.position)}: {message}")

    def skip(self):
        while True:
            match = self.token.match(self.text, self.position)
            if not match or match.end() == self.position:
                return
            self.position = match.end()

    def expect(self, character):
        self.skip()
        if not self.text.startswith(character, self.position):
            self.fail(f"expected '{character}'")
        self.position += 1

    def name(self):
        self.skip()
        match = self.word.match(self.text, self.position)
        if not match:
            self.fail("expected a name")
        self.position = match.end()
        return match.group()

    def arguments(self):
        start = self.position
        depth = 0
        quoted = False
        while self.position < len(self.text):
            character = self.text[self.position]
            if character == '"':
                quoted = not quoted
            elif not quoted and character == "(":
                depth += 1
            elif not quoted and character == ")":
                if depth == 0:
                    break
                depth -= 1
            self.position += 1
        else:
            self.fail("unterminated argument list")
        raw = self.text[start:self.position]
        self.position += 1
        return tuple(part.strip().strip('"').strip() for part in re.split(r',(?=(?:[^"]*"[^"]*")*[^"]*$)', raw))

    def statement(self, parent):
        self.skip()
        start = self.position
        name = self.name()
        self.skip()
        character = self.text[self.position:self.position + 1]
        if character == ":":
            self.position += 1
            end = self.position
            while end < len(self.text) and self.text[end] not in ";\n":
                end += 1
            value = self.text[self.position:end].strip().strip('"')
            self.position = end + 1 if end < len(self.text) and self.text[end] == ";" else end
            parent.children.append(Attribute(name, value, start, self.position))
            return
        if character != "(":
            self.fail(f"expected ':' or '(' after '{name}'")
        self.position += 1
        args = self.arguments()
        self.skip()
        if self.text.startswith(";", self.position):
            self.position += 1
            parent.children.append(Attribute(name, args, start, self.position))
            return
        self.expect("{")
        group = Group(name, args, start, self.line(start))
        while True:
            self.skip()
            if self.position >= len(self.text):
                self.fail(f"group '{name}' is not closed")
            if self.text[self.position] == "}":
                self.position += 1
                break
            self.statement(group)
        group.end = self.position
        parent.children.append(group)

    def parse(self):
        root = Group("root", (), 0, 1)
        self.statement(root)
        self.skip()
        if self.position != len(self.text):
            self.fail("text after the library group")
        libraries = root.groups("library")
        if len(libraries) != 1:
            raise MergeError(f"{self.path}: expected one library group")
        return libraries[0]


def read_library(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise MergeError(f"cannot read {path}: {error.strerror}")
    return text, Parser(text, path).parse()


def only_cell(library, path):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise MergeError(f"{path}: expected one cell, found {len(cells)}")
    return cells[0]


def pins(cell):
    for child in cell.children:
        if isinstance(child, Group) and child.name == "pin":
            yield child
        elif isinstance(child, Group) and child.name == "bus":
            yield from child.groups("pin")


def constraint_value(table, path):
    where = f"{path}:{table.line}: {table.name}"
    if table.args != ("scalar",):
        raise MergeError(f"{where} is not a scalar table")
    values = [child for child in table.children if isinstance(child, Attribute) and child.name == "values"]
    if len(values) != 1 or len(values[0].value) != 1 or len(table.children) != 1:
        raise MergeError(f"{where} does not hold exactly one value")
    try:
        return float(values[0].value[0])
    except ValueError:
        raise MergeError(f"{where} has the value '{values[0].value[0]}', which is not a number")


def is_constraint(group, parent):
    return (group.name in CONSTRAINT_TABLES and parent is not None and parent.name == "timing"
            and parent.attribute("timing_type") in CONSTRAINT_TYPES)


def signature(group, path, trail=(), parent=None):
    label = trail + (f"{group.name}({','.join(group.args)})",)
    if is_constraint(group, parent):
        constraint_value(group, path)
        yield label, "constraint"
        return
    for child in group.children:
        if isinstance(child, Group):
            yield from signature(child, path, label, group)
        else:
            yield label + (child.name,), child.value


def constraints(cell, path):
    found = {}
    for pin in pins(cell):
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind not in CONSTRAINT_TYPES:
                continue
            related = timing.attribute("related_pin")
            for table in timing.children:
                if isinstance(table, Group) and table.name in CONSTRAINT_TABLES:
                    key = (pin.args[0], related, kind, table.name)
                    if key in found:
                        raise MergeError(f"{path}: pin {pin.args[0]} has two {kind} {table.name} tables")
                    found[key] = (table, constraint_value(table, path))
    return found


def arcs(cell):
    return {(pin.args[0], timing.attribute("related_pin"), timing.attribute("timing_type"))
            for pin in pins(cell) for timing in pin.groups("timing")}


def statement(line):
    return f"{'/'.join(line[0])} = {line[1]!r}"


def compare(base_path, base_library, view_path, view_library):
    base_cell = only_cell(base_library, base_path)
    view_cell = only_cell(view_library, view_path)
    base_pins = {pin.args[0] for pin in pins(base_cell)}
    view_pins = {pin.args[0] for pin in pins(view_cell)}
    if base_pins != view_pins:
        raise MergeError(f"{view_path} and {base_path} have different pins: "
                         f"only in the view {sorted(view_pins - base_pins)}, "
                         f"only in the base {sorted(base_pins - view_pins)}")
    base_arcs = arcs(base_cell)
    view_arcs = arcs(view_cell)
    if base_arcs != view_arcs:
        raise MergeError(f"{view_path} and {base_path} have different arcs (pin, related pin, type): "
                         f"only in the view {sorted(view_arcs - base_arcs, key=str)[:5]}, "
                         f"only in the base {sorted(base_arcs - view_arcs, key=str)[:5]}")

    base_lines = list(signature(base_library, base_path))
    view_lines = list(signature(view_library, view_path))
    for base_line, view_line in zip(base_lines, view_lines):
        if base_line != view_line:
            raise MergeError(f"{view_path} differs from {base_path} outside the setup and hold values: "
                             f"the view has {statement(view_line)} where the base has {statement(base_line)}")
    if len(base_lines) != len(view_lines):
        raise MergeError(f"{view_path} and {base_path} have {len(view_lines)} and {len(base_lines)} statements")


# slack that the tile's own derates take, by pin, transition and delay, in ps
def read_ocv(path):
    shifts = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise MergeError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("rise", "fall") or fields[2] not in ("max", "min"):
            raise MergeError(f"{path}:{number}: expected 'pin rise|fall max|min shift', found '{line}'")
        try:
            shift = float(fields[3])
        except ValueError:
            raise MergeError(f"{path}:{number}: shift '{fields[3]}' is not a number")
        key = tuple(fields[:3])
        if key in shifts:
            raise MergeError(f"{path}:{number}: {' '.join(key)} is given twice")
        shifts[key] = shift
    if not shifts:
        raise MergeError(f"{path}: no shifts")
    return shifts


# latest clock-to-output as the level's own session timed it, in ps, by pin and transition, at two
# or more loads in fF
def read_output_ocv(path):
    arrivals = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise MergeError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("rise", "fall") or fields[2] != "late":
            raise MergeError(f"{path}:{number}: expected 'pin rise|fall late load arrival', found '{line}'")
        try:
            load, arrival = float(fields[3]), float(fields[4])
        except ValueError:
            raise MergeError(f"{path}:{number}: load '{fields[3]}' or arrival '{fields[4]}' is not a number")
        points = arrivals.setdefault((fields[0], fields[1]), {})
        if load in points:
            raise MergeError(f"{path}:{number}: {fields[0]} {fields[1]} at {load} fF is given twice")
        points[load] = arrival
    if not arrivals:
        raise MergeError(f"{path}: no arrivals")
    for key, points in arrivals.items():
        if len(points) < 2:
            raise MergeError(f"{path}: {' '.join(key)} has an arrival at one load only")
    return arrivals


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise MergeError(f"{where} holds a value that is not a number")


def interpolate(index, values, point):
    at = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


# A reader looks a table up at the load plus the pin's own capacitance. Each clock-to-output table is
# moved by the gap between it and the session's arrivals, taken as linear in the load between them.
def output_edits(library, cell, path, arrivals):
    if library.attribute("time_unit") != "1ps" or library.attribute("capacitive_load_unit") != ("1", "fF"):
        raise MergeError(f"{path}: output arcs are moved only in ps and fF")
    variables = {group.args[0]: group.attribute("variable_1") for group in library.groups("lu_table_template")}
    edits = []
    moved = set()
    for pin in pins(cell):
        capacitance = pin.attribute("capacitance")
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type") not in OUTPUT_TYPES:
                continue
            for table in timing.children:
                if not isinstance(table, Group) or table.name not in OUTPUT_TABLES:
                    continue
                where = f"{path}:{table.line}: {table.name} of {pin.args[0]}"
                key = (pin.args[0], OUTPUT_TABLES[table.name])
                if key not in arrivals:
                    raise MergeError(f"{path}.ocv: no arrival for {' '.join(key)}")
                if variables.get(table.args[0]) != "total_output_net_capacitance":
                    raise MergeError(f"{where} is not a table over the output load alone")
                index = [child for child in table.children if isinstance(child, Attribute) and child.name == "index_1"]
                values = [child for child in table.children if isinstance(child, Attribute) and child.name == "values"]
                if len(index) != 1 or len(values) != 1 or len(values[0].value) != 1 or capacitance is None:
                    raise MergeError(f"{where} is not one row over one index, on a pin with a capacitance")
                points = numbers(index[0].value[0], where)
                delays = numbers(values[0].value[0], where)
                if len(points) != len(delays) or len(points) < 2:
                    raise MergeError(f"{where} has {len(points)} loads and {len(delays)} values")
                anchors = sorted((load + float(capacitance), arrival) for load, arrival in arrivals[key].items())
                loads = [load for load, _ in anchors]
                gaps = [arrival - interpolate(points, delays, load) for load, arrival in anchors]
                if max(abs(gap) for gap in gaps) > 0.25 * max(delays):
                    raise MergeError(f"{where} is more than 25% away from the session's arrivals")
                moved_delays = [delay + interpolate(loads, gaps, point) for point, delay in zip(points, delays)]
                edits.append((values[0].start, values[0].end, f'values("{number_list(moved_delays)}");'))
                moved.add(key)
    unused = sorted(set(arrivals) - moved)
    if unused:
        raise MergeError(f"{path}.ocv: arrivals for outputs without a clock-to-output arc: {unused[:5]}")
    return edits


def ocv_key(key):
    pin, related, kind, table = key
    return (pin, "rise" if table == "rise_constraint" else "fall", "max" if kind == "setup_rising" else "min")


def number_list(values):
    return ", ".join(f"{value:.5f}" for value in values)


def merge(base_path, views, output_path, output_arcs=False):
    base_text, base_library = read_library(base_path)
    base_cell = only_cell(base_library, base_path)
    time_unit = base_library.attribute("time_unit")
    if time_unit not in TIME_UNITS:
        raise MergeError(f"{base_path}: time_unit '{time_unit}' is not one of {', '.join(TIME_UNITS)}")
    if any(group.args == (TEMPLATE,) for group in base_library.groups("lu_table_template")):
        raise MergeError(f"{base_path}: already has a template '{TEMPLATE}'")

    slews = sorted(views)
    if len(slews) < 2:
        raise MergeError("at least two slew views are needed for a table")
    index = [slew / TIME_UNITS[time_unit] for slew in slews]
    # the shifts are in ps, as the constraints' SDC
    time_scale = 1.0 / TIME_UNITS[time_unit]

    base_constraints = constraints(base_cell, base_path)
    if not base_constraints:
        raise MergeError(f"{base_path}: no setup or hold constraints found")
    # constraints from every slew
    tables = {key: [] for key in base_constraints}
    for slew in slews:
        path = views[slew]
        _, library = read_library(path)
        compare(base_path, base_library, path, library)
        shifts = read_ocv(path + ".ocv")
        for key, (table, value) in constraints(only_cell(library, path), path).items():
            if ocv_key(key) not in shifts:
                raise MergeError(f"{path}.ocv: no shift for {' '.join(ocv_key(key))}")
            tables[key].append(value + time_scale * shifts[ocv_key(key)])

    # template, limits and tables
    edits = []
    templates = base_library.groups("lu_table_template")
    anchor = templates[-1].end if templates else base_library.children[0].end
    indent = " " * 2
    edits.append((anchor, anchor, f"\n{indent}lu_table_template({TEMPLATE}) {{\n"
                  f"{indent}  variable_1 : constrained_pin_transition;\n"
                  f"{indent}  index_1(\"{number_list(index)}\");\n{indent}}}"))

    constrained_pins = {key[0] for key in base_constraints}
    for pin in pins(base_cell):
        if pin.args[0] not in constrained_pins:
            continue
        if pin.attribute("direction") != "input":
            raise MergeError(f"{base_path}: pin {pin.args[0]} has constraints but is not an input")
        if pin.attribute("max_transition") is not None:
            raise MergeError(f"{base_path}: pin {pin.args[0]} already has a max_transition")
        capacitance = [child for child in pin.children if isinstance(child, Attribute) and child.name == "capacitance"]
        if len(capacitance) != 1:
            raise MergeError(f"{base_path}: pin {pin.args[0]} has no single capacitance")
        line_start = base_text.rfind("\n", 0, capacitance[0].start) + 1
        pad = base_text[line_start:capacitance[0].start]
        edits.append((capacitance[0].end, capacitance[0].end, f"\n{pad}max_transition : {index[-1]:.4f};"))

    for key, (table, _) in base_constraints.items():
        line_start = base_text.rfind("\n", 0, table.start) + 1
        pad = base_text[line_start:table.start]
        edits.append((table.start, table.end, f"{table.name}({TEMPLATE}) {{\n"
                      f"{pad}  values(\"{number_list(tables[key])}\");\n{pad}}}"))

    if output_arcs:
        edits += output_edits(base_library, base_cell, base_path, read_output_ocv(base_path + ".ocv"))

    pieces = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0]):
        pieces += [base_text[position:start], replacement]
        position = end
    pieces.append(base_text[position:])
    try:
        with open(output_path, "w") as stream:
            stream.write("".join(pieces))
    except OSError as error:
        raise MergeError(f"cannot write {output_path}: {error.strerror}")
    return len(constrained_pins), len(base_constraints)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="view with the SDC's driving cell")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("SLEW_PS", "LIB"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--output-arcs", action="store_true",
                        help="move the clock-to-output arcs onto the arrivals in the base view's .ocv file")
    args = parser.parse_args()

    views = {}
    try:
        for slew, path in args.view:
            try:
                value = float(slew)
            except ValueError:
                raise MergeError(f"slew '{slew}' is not a number")
            if value <= 0 or value in views:
                raise MergeError(f"slew {slew} is not positive or is given twice")
            views[value] = path
        pin_count, table_count = merge(args.base, views, args.output, args.output_arcs)
    except MergeError as error:
        print(f"view_merge: error: {error}", file=sys.stderr)
        return 1
    print(f"view_merge: {args.output}: {pin_count} pins, {table_count} constraint tables "
          f"over {len(views)} slews")
    return 0


if __name__ == "__main__":
    sys.exit(main())
