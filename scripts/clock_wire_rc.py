#!/usr/bin/env python3
# ==========================================================================
# clock_wire_rc.py  Resistance and capacitance per micron of routed clock wires
# ==========================================================================
"""Usage: clock_wire_rc.py [DEF [RC]]

DEF defaults to build/winterset/final.def, RC to the platform's setRC.tcl
under FLOW_HOME."""

import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_breakdown import Unreadable, simple_table

DEFAULT_RULE = "default rule"


# ==========================================================================
# Platform values
# ==========================================================================

def read_platform(path):
    """Returns {layer: (ohm/um, pF/um)} and the clock wire's (ohm/um, pF/um)."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    layers, clock = {}, None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kinds = [word for word in words[1:] if word in ("-signal", "-clock")]
        pairs = [word for word in words[1:] if word not in kinds]
        options = dict(zip(pairs[0::2], pairs[1::2]))
        if words[0] == "set_layer_rc" and "-via" in options:
            continue
        try:
            values = (float(options["-resistance"]), float(options["-capacitance"]))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}:{number}: can't read '{line.strip()}'")
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = values
        elif words[0] == "set_wire_rc" and kinds == ["-clock"]:
            clock = values
    if not layers or clock is None:
        raise Unreadable(f"{path} holds no layer values or no set_wire_rc -clock")
    return layers, clock


# ==========================================================================
# Routed DEF
# ==========================================================================

# A route statement is a path of points, each x or y of which may repeat
# the one before as *, ended by a via or a patch, or a via alone.
ROUTE = re.compile(r"(?:NEW|\+ (?:ROUTED|FIXED|COVER)) (\S+)(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?"
                   r"((?:(?: MASK \d+)? \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \))+)"
                   r"(?: RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|(?: MASK \d+)? [^\s()]+)?(?: ;)?$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)")


def route_length(text, scale):
    """Returns the layer and the wire length in um of one route statement,
    or None if it can't be read. Extensions are left out, as in the
    router's own wire length."""
    match = ROUTE.match(text)
    if match is None or "*" in match.group(2).split(")")[0]:
        return None
    length, point = 0.0, None
    for values in POINT.findall(match.group(2)):
        new = [previous if value == "*" else int(value) / scale
               for value, previous in zip(values, point or (0, 0))]
        if point is not None:
            length += math.hypot(new[0] - point[0], new[1] - point[1])
        point = new
    return match.group(1), length


def clock_wires(path):
    """Returns {group: [nets, {layer: um}]}, where the group is the net's
    non-default rule or the default rule. Every net with a rule is kept,
    since the hand-built trunk is not marked as a clock net."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    groups = defaultdict(lambda: [0, defaultdict(float)])
    scale, in_nets, net = None, False, None
    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not in_nets:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                in_nets = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                net = {"USE": None, "NONDEFAULTRULE": None, "routed": False, "lengths": defaultdict(float)}
            statement = words[:1] == ["NEW"] or words[1:2] in (["ROUTED"], ["FIXED"], ["COVER"])
            if statement or net and net["routed"] and words[:1] != ["+"]:
                route = route_length(" ".join(words), scale) if scale and net else None
                if route is None:
                    raise Unreadable(f"{path}:{number}: can't read route '{line.strip()}'")
                if route[1] > 0:
                    net["lengths"][route[0]] += route[1]
                net["routed"] = True
            elif net:
                net.update((key, value) for plus, key, value in zip(words, words[1:], words[2:])
                           if plus == "+" and key in ("USE", "NONDEFAULTRULE"))
            if words[-1:] == [";"] and net:
                if net["NONDEFAULTRULE"] or net["USE"] == "CLOCK":
                    group = groups[net["NONDEFAULTRULE"] or DEFAULT_RULE]
                    group[0] += 1
                    for layer, length in net["lengths"].items():
                        group[1][layer] += length
                net = None
    if not in_nets or scale is None:
        raise Unreadable(f"{path} has no UNITS or no NETS section")
    if DEFAULT_RULE not in groups:
        raise Unreadable(f"{path} has no net with + USE CLOCK and without a non-default rule")
    return groups


# ==========================================================================
# Report
# ==========================================================================

def main():
    def_path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/winterset/final.def")
    rc_path = Path(sys.argv[2] if len(sys.argv) > 2
                   else f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/setRC.tcl")
    try:
        layer_rc, clock_rc = read_platform(rc_path)
        groups = clock_wires(def_path)
        layers = sorted({layer for _, lengths in groups.values() for layer in lengths})
        missing = [layer for layer in layers if layer not in layer_rc]
        if missing:
            raise Unreadable(f"{rc_path} has no values for {', '.join(missing)}")
        unrouted = [name for name, (_, lengths) in groups.items() if not lengths]
        if unrouted:
            raise Unreadable(f"the {', '.join(unrouted)} nets of {def_path} have no routed wire")
    except Unreadable as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    rows, mean = [], {}
    for name in [DEFAULT_RULE] + sorted(set(groups) - {DEFAULT_RULE}):
        nets, lengths = groups[name]
        total = sum(lengths.values())
        mean[name] = [sum(length * layer_rc[layer][column] for layer, length in lengths.items()) / total
                      for column in (0, 1)]
        rows.append([name, f"{nets:,}", f"{total:,.0f}"]
                    + [f"{100 * lengths[layer] / total:.1f}" for layer in layers]
                    + [f"{mean[name][0]:.5E}", f"{mean[name][1]:.5E}"])
    rows.append(["set_wire_rc -clock", "", ""] + [""] * len(layers)
                + [f"{clock_rc[0]:.5E}", f"{clock_rc[1]:.5E}"])
    rows.append(["routed / estimate", "", ""] + [""] * len(layers)
                + [f"{mean[DEFAULT_RULE][column] / clock_rc[column]:.3f}" for column in (0, 1)])

    print(f"Routed clock wires of {def_path} by rule, length share by layer in %.")
    print()
    print(simple_table(["Rule", "Nets", "Length (um)"] + layers + ["ohm/um", "pF/um"], rows))
    print()
    print(f"clock wire rc  {mean[DEFAULT_RULE][0]:.5E}  {mean[DEFAULT_RULE][1]:.5E}")


if __name__ == "__main__":
    main()
