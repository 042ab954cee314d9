#!/usr/bin/env python3
# ==========================================================================
# check_liberty.py  Liberty model against the block's own port timing
# ==========================================================================
"""Usage: check_liberty.py LIBERTY REPORT

REPORT is the output of scripts/port_timing.tcl at the corner of LIBERTY."""

import re
import sys
from bisect import bisect_right
from pathlib import Path

# The model and the report come from the same database, SPEF and
# constraints. When the check was written, every figure of every port
# agreed within 2 ps, except the setup of the register address inputs,
# which the model gave up to 18 ps later than the block's own timing (9 ps
# at the fast corner). 25 ps covers that and is a tenth of the setup
# uncertainty of core_clk, while the model of the other corner put 74 of
# the 80 sample figures off by more than 0.3 ns.
TOLERANCE = 0.025


class Unreadable(Exception):
    pass


# ==========================================================================
# Liberty reader
# ==========================================================================

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Unreadable(f"unexpected text on line {line}")
            return found
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            found.append(("string", quoted))
        elif mark is not None:
            found.append(("mark", mark))
        else:
            found.append(("word", word))


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def parse(items):
    """Returns the top group of a token list."""
    position = 0

    def expect(mark):
        nonlocal position
        if position >= len(items) or items[position] != ("mark", mark):
            raise Unreadable(f"expected '{mark}' at token {position}")
        position += 1

    def statement(parent):
        nonlocal position
        kind, name = items[position]
        if kind != "word":
            raise Unreadable(f"expected a name at token {position}, found {name!r}")
        position += 1
        if items[position] == ("mark", ":"):
            position += 1
            value = []
            while items[position] != ("mark", ";"):
                value.append(items[position][1])
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        arguments = []
        while items[position] != ("mark", ")"):
            if items[position] != ("mark", ","):
                arguments.append(items[position][1])
            position += 1
        position += 1
        if position < len(items) and items[position] == ("mark", "{"):
            position += 1
            group = Group(name, arguments)
            while items[position] != ("mark", "}"):
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(items) and items[position] == ("mark", ";"):
                position += 1
            parent.attributes.setdefault(name, arguments)

    top = Group("file", [])
    try:
        while position < len(items):
            statement(top)
    except IndexError:
        raise Unreadable("the file ends inside a group")
    return top


def numbers(text):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Unreadable(f"not a list of numbers: {text[:40]}")


class Table:
    def __init__(self, group, templates):
        template = group.name()
        self.variables = []
        self.axes = []
        if template != "scalar":
            if template not in templates:
                raise Unreadable(f"table template {template} is not defined")
            self.variables = templates[template]["variables"]
            self.axes = list(templates[template]["axes"])
        for number in (1, 2, 3):
            key = f"index_{number}"
            if key in group.attributes:
                while len(self.axes) < number:
                    self.axes.append([])
                self.axes[number - 1] = numbers(group.attributes[key][0])
        rows = group.attributes.get("values")
        if not rows:
            raise Unreadable(f"table {group.kind} has no values")
        self.values = [numbers(row) for row in rows]
        shape = [len(axis) for axis in self.axes]
        if len(shape) == 0 and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise Unreadable(f"scalar table {group.kind} has several values")
        if len(shape) == 1 and (len(self.values) != 1 or len(self.values[0]) != shape[0]):
            raise Unreadable(f"table {group.kind} does not match its axis")
        if len(shape) == 2 and (len(self.values) != shape[0] or
                                any(len(row) != shape[1] for row in self.values)):
            raise Unreadable(f"table {group.kind} does not match its axes")
        if len(shape) > 2:
            raise Unreadable(f"table {group.kind} has more than two axes")

    def at(self, point):
        """Value at point, a dict of axis variable to value, interpolated
        linearly and extrapolated from the end segments."""
        if not self.axes:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables[:len(self.axes)]:
            if variable not in point:
                raise Unreadable(f"no value for the table axis {variable}")
            coordinates.append(point[variable])
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x1, x2 = axis[index], axis[index + 1]
    y1, y2 = values[index], values[index + 1]
    return y1 + (y2 - y1) * (x - x1) / (x2 - x1)


def read_liberty(path):
    """Returns {pin: {"capacitance": pF, "arcs": {(kind, clock, edge): Table}}}
    of the single cell in the file."""
    top = parse(tokens(path.read_text()))
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Unreadable("no single library group")
    library = libraries[0]
    time_unit = library.attributes.get("time_unit", "").strip('"')
    load_unit = [value.strip('"') for value in library.attributes.get("capacitive_load_unit", [])]
    if time_unit != "1ns" or load_unit not in (["1", "pF"], ["1", "pf"]):
        raise Unreadable(f"units of {time_unit or 'no time'} and {','.join(load_unit) or 'no load'}, "
                         "where 1ns and 1,pF are expected")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key].strip('"')
                     for key in ("variable_1", "variable_2", "variable_3")
                     if key in template.attributes]
        axes = [numbers(template.attributes[key][0])
                for key in ("index_1", "index_2", "index_3")
                if key in template.attributes]
        templates[template.name()] = {"variables": variables, "axes": axes}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable("no single cell group")
    pin_groups = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pin_groups.extend(bus.children("pin"))

    pins = {}
    for pin in pin_groups:
        capacitance = pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance", "0"))
        arcs = {}
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin", "").strip('"')
            kind = timing.attributes.get("timing_type", "").strip('"')
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                figure = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table in tables.items():
                found = timing.children(table)
                if not found:
                    continue
                key = (figure, clock, edge)
                if key in arcs:
                    raise Unreadable(f"pin {pin.name()} has two {figure} {edge} arcs from {clock}")
                arcs[key] = Table(found[0], templates)
        pins[pin.name()] = {"capacitance": float(capacitance), "arcs": arcs,
                            "timings": len(pin.children("timing"))}
    return pins


# ==========================================================================
# Report reader
# ==========================================================================

def read_report(path):
    conditions = {}
    figures = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if ended or not words:
            raise Unreadable(f"line {number}: unexpected '{line}'")
        if words[0] in ("corner", "slew", "load") and len(words) == 2:
            conditions[words[0]] = words[1]
        elif words[0] in ("setup", "hold", "late", "early") and len(words) == 5:
            try:
                figures[(words[1], words[0], words[2], words[3])] = float(words[4])
            except ValueError:
                raise Unreadable(f"line {number}: '{words[4]}' is not a number")
        elif words[0] == "none" and len(words) == 5:
            figures[(words[2], words[1], words[3], words[4])] = None
        elif words == ["end"]:
            ended = True
        else:
            raise Unreadable(f"line {number}: unexpected '{line}'")
    if not ended:
        raise Unreadable("cut short, with no 'end' line")
    for name in ("corner", "slew", "load"):
        if name not in conditions:
            raise Unreadable(f"no {name} line")
    if not figures:
        raise Unreadable("no figures")
    return conditions, figures


# ==========================================================================
# Comparison
# ==========================================================================

def main(arguments):
    if len(arguments) != 2:
        sys.exit(__doc__)
    liberty_path, report_path = (Path(argument) for argument in arguments)
    try:
        conditions, figures = read_report(report_path)
        slew = float(conditions["slew"])
        load = float(conditions["load"])
    except (OSError, Unreadable, ValueError) as error:
        print(f"FAIL  {report_path}: {error}")
        print(f"LIBERTY CHECK FAIL  {report_path} can't be read")
        return 1
    try:
        pins = read_liberty(liberty_path)
    except (OSError, Unreadable, ValueError) as error:
        print(f"FAIL  {liberty_path}: {error}")
        print(f"LIBERTY CHECK FAIL  {liberty_path} can't be read")
        return 1

    corner = conditions["corner"]
    print(f"{liberty_path} against {report_path}")
    print(f"corner {corner}, input and clock slew {slew} ns, output load {load} pF "
          f"outside the port, tolerance {TOLERANCE * 1000:.0f} ps")
    print()
    print(f"{'port':<14} {'clock':<9} {'figure':<7} {'edge':<5} {'model':>9} {'block':>9} {'diff ps':>8}")

    faults = []
    measured = {}
    for port in sorted({key[0] for key in figures}):
        if port not in pins:
            faults.append(f"{port}: the port is missing from the Liberty")
    for (port, figure, clock, edge), block in sorted(figures.items()):
        if port not in pins:
            continue
        measured.setdefault(port, 0)
        pin = pins[port]
        table = pin["arcs"].get((figure, clock, edge))
        if block is None and table is None:
            continue
        measured[port] += 1
        if table is None:
            faults.append(f"{port}: no {figure} {edge} arc from {clock} in the Liberty, "
                          f"where the block has {block:.3f} ns")
            print(f"{port:<14} {clock:<9} {figure:<7} {edge:<5} {'missing':>9} {block:9.3f}")
            continue
        if block is None:
            faults.append(f"{port}: the Liberty has a {figure} {edge} arc from {clock} "
                          f"that the block's timing does not")
            continue
        point = {
            "related_pin_transition": slew,
            "constrained_pin_transition": slew,
            "input_net_transition": slew,
            "total_output_net_capacitance": pin["capacitance"] + load,
        }
        try:
            model = table.at(point)
        except Unreadable as error:
            faults.append(f"{port}: {error}")
            continue
        difference = model - block
        mark = "" if abs(difference) <= TOLERANCE else "  OFF"
        print(f"{port:<14} {clock:<9} {figure:<7} {edge:<5} {model:9.3f} {block:9.3f} "
              f"{difference * 1000:8.1f}{mark}")
        if mark:
            faults.append(f"{port}: {figure} {edge} from {clock} is {model:.3f} ns in the "
                          f"Liberty and {block:.3f} ns in the block, {difference * 1000:+.1f} ps")

    for port, count in sorted(measured.items()):
        if count == 0:
            faults.append(f"{port}: the block's timing gives no figure for the port")
    for name, pin in sorted(pins.items()):
        if pin["timings"] == 0:
            faults.append(f"{name}: the Liberty gives the port no timing arc")

    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    compared = sum(measured.values())
    if faults:
        print(f"LIBERTY CHECK FAIL  {corner}: {len(faults)} faults in {compared} figures of {len(measured)} ports")
        return 1
    print(f"LIBERTY CHECK PASS  {corner}: {compared} figures of {len(measured)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
