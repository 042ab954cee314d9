#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py  Sign-off power of the routed design by cell class
# ==========================================================================
"""Usage: power_breakdown.py [TABLE [NETLIST [REPORT]]]

TABLE is the sign-off's power/instances.tsv, NETLIST the routed final.v and
REPORT the sign-off's report.json. The defaults are those of the winterset
level."""

import json
import re
import sys
from collections import Counter, deque
from fnmatch import fnmatchcase
from pathlib import Path

CLOCK_PORTS = ("core_clk", "host_clk")

# The sum of the table may differ from the sign-off's figure by rounding
# only, so anything more means lost or doubled rows.
TOLERANCE = 0.005


class Unreadable(Exception):
    pass


# ==========================================================================
# Cell classes
# ==========================================================================

REGISTERS   = ("sg13g2_*dfr*", "sg13g2_*sdf*", "sg13g2_dlh*", "sg13g2_dll*")
CLOCK_GATES = ("sg13g2_slgcp_*", "sg13g2_lgcp_*")
SRAMS       = ("RM_IHPSG13_*",)
DELAYS      = ("sg13g2_dlygate*",)
BUFFERS     = ("sg13g2_buf_*", "sg13g2_inv_*")
FILLS       = ("sg13g2_fill_*", "sg13g2_decap_*")
ANTENNAS    = ("sg13g2_antennanp",)
TIES        = ("sg13g2_tiehi", "sg13g2_tielo")
CELLS       = ("sg13g2_*",)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS  = {"CLK", "GATE", "GATE_N"}

CLASSES = (
    ("clock_ungated", "Clock buffers, ungated"),
    ("clock_gated",   "Clock buffers, gated"),
    ("clock_gate",    "Clock gates"),
    ("register",      "Registers"),
    ("sram",          "SRAM macros"),
    ("hold",          "Hold buffers"),
    ("delay",         "Other delay cells"),
    ("buffer",        "Other buffers and inverters"),
    ("logic",         "Logic"),
    ("fill",          "Fill and decap"),
    ("antenna",       "Antenna diodes"),
    ("tie",           "Tie cells"),
)

# Hold repair names its buffers hold<N>, whatever master it picks
HOLD_NAME = re.compile(r"hold\d+")


def matches(master, patterns):
    return any(fnmatchcase(master, pattern) for pattern in patterns)


def classify(name, master, clock_roles):
    if name in clock_roles:
        return clock_roles[name]
    for key, patterns in (("sram", SRAMS), ("fill", FILLS), ("antenna", ANTENNAS),
                          ("tie", TIES), ("clock_gate", CLOCK_GATES),
                          ("register", REGISTERS)):
        if matches(master, patterns):
            return key
    if HOLD_NAME.fullmatch(name) and matches(master, BUFFERS + DELAYS):
        return "hold"
    if matches(master, DELAYS):
        return "delay"
    if matches(master, BUFFERS):
        return "buffer"
    if matches(master, CELLS):
        return "logic"
    raise Unreadable(f"{name} is a {master}, which belongs to no cell class")


# ==========================================================================
# Clock network
# ==========================================================================

class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.port_nets = {}

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        if pin not in OUTPUT_PINS:
            self.loads.setdefault(net, []).append((instance, pin))


def trace_clocks(netlist, ports=CLOCK_PORTS):
    """Follows each clock port through repeaters and clock gates. Returns
    the class of every cell on the way, the registers and SRAMs reached,
    each gated or ungated, and the other loads that a clock net drives."""
    roles = {}
    sinks = {}
    strays = []
    queue = deque()
    for port in ports:
        if port not in netlist.port_nets:
            raise Unreadable(f"the clock port {port} drives no net of the netlist")
        queue.append((netlist.port_nets[port], False))

    seen = set()
    while queue:
        net, gated = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, ()):
            master = netlist.masters[instance]
            outputs = netlist.pins[instance]
            if matches(master, CLOCK_GATES) and pin == "CLK":
                roles[instance] = "clock_gate"
                if "GCLK" in outputs:
                    queue.append((outputs["GCLK"], True))
            elif matches(master, BUFFERS + DELAYS) and pin == "A":
                roles[instance] = "clock_gated" if gated else "clock_ungated"
                for output in ("X", "Y"):
                    if output in outputs:
                        queue.append((outputs[output], gated))
            elif matches(master, REGISTERS) and pin in CLOCK_PINS:
                sinks[instance] = "gated" if gated else "ungated"
            elif matches(master, SRAMS):
                sinks[instance] = "gated" if gated else "ungated"
            else:
                strays.append(f"{instance}/{pin} ({master})")
    return roles, sinks, strays


# ==========================================================================
# Verilog netlist
# ==========================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("word", escaped)
        elif word is not None:
            yield ("word", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_verilog(path):
    """Reads a flat structural netlist of one module. Instance and net
    names lose their escapes, as in the sign-off's tables."""
    stream = verilog_tokens(path.read_text())
    count = 0
    lookahead = next(stream, None)
    netlist = Netlist()
    inputs = set()
    aliases = {}

    def peek():
        if lookahead is None:
            raise Unreadable(f"{path} ends inside a statement")
        return lookahead

    def take():
        nonlocal lookahead, count
        item = peek()
        lookahead = next(stream, None)
        count += 1
        return item

    def expect(mark):
        item = take()
        if item != ("mark", mark):
            raise Unreadable(f"{path}: expected '{mark}' at token {count}, found {item[1]!r}")

    def expression():
        kind, text = take()
        if kind == "number":
            return None
        if (kind, text) == ("mark", "{"):
            while take() != ("mark", "}"):
                pass
            return None
        if kind != "word":
            raise Unreadable(f"{path}: expected a net at token {count}, found {text!r}")
        if peek() == ("mark", "["):
            take()
            bit = take()[1]
            expect("]")
            return f"{text}[{bit}]"
        return text

    def statement():
        words = []
        while (item := take()) != ("mark", ";"):
            words.append(item)
        return words

    while peek() != ("word", "module"):
        take()
    statement()

    while True:
        kind, word = take()
        if (kind, word) == ("word", "endmodule"):
            break
        if kind != "word":
            raise Unreadable(f"{path}: unexpected {word!r} at token {count}")
        if word == "input":
            words = statement()
            if ("mark", "[") not in words:
                inputs.update(text for kind, text in words if kind == "word")
            continue
        if word in ("output", "inout", "wire", "supply0", "supply1"):
            statement()
            continue
        if word == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if left is not None and right is not None:
                aliases[left] = right
            continue

        master = word
        kind, name = take()
        if kind != "word":
            raise Unreadable(f"{path}: {master} has no instance name at token {count}")
        if name in netlist.masters:
            raise Unreadable(f"{path}: instance {name} appears twice")
        netlist.masters[name] = master
        netlist.pins[name] = {}
        expect("(")
        while peek() != ("mark", ")"):
            expect(".")
            pin = take()[1]
            expect("(")
            net = None if peek() == ("mark", ")") else expression()
            expect(")")
            if net is not None:
                netlist.connect(name, pin, net)
            if peek() == ("mark", ","):
                take()
        expect(")")
        expect(";")

    if not netlist.masters:
        raise Unreadable(f"{path} holds no instance")

    # Nets joined by assign statements take one name
    def root(net):
        while net in aliases:
            net = aliases[net]
        return net

    if aliases:
        loads = {}
        for net, pins in netlist.loads.items():
            loads.setdefault(root(net), []).extend(pins)
        netlist.loads = loads
        for pins in netlist.pins.values():
            for pin, net in pins.items():
                pins[pin] = root(net)
    netlist.port_nets = {port: root(port) for port in inputs}
    return netlist


# ==========================================================================
# Tables
# ==========================================================================

def simple_table(headers, rows, total=None):
    """reStructuredText simple table, the first column left aligned and
    the others right aligned."""
    lines = [headers] + rows + ([total] if total else [])
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [str(line[0]).ljust(widths[0])]
        cells += [str(cell).rjust(width) for cell, width in zip(line[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    out = [rule, format_line(headers), rule]
    out += [format_line(row) for row in rows]
    if total:
        out += [rule.replace("=", "-"), format_line(total)]
    out.append(rule)
    return "\n".join(out)


def read_power(path):
    """Returns {instance: (cell, internal, switching, leakage, total)} in W."""
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path} does not begin with the header {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: not a number in {line[:80]!r}")
        if fields[0] in rows:
            raise Unreadable(f"{path}:{number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Unreadable(f"{path} holds no instance")
    return rows


def read_figures(path):
    try:
        report = json.loads(path.read_text())
        figures = report["checks"]["power"]["figures"]
        return {name: float(figure["value"]) for name, figure in figures.items()
                if figure.get("value") is not None}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path} gives no power figures ({error})")


# ==========================================================================
# Breakdown
# ==========================================================================

def breakdown(table_path, netlist_path, report_path):
    for path in (table_path, netlist_path, report_path):
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
    power = read_power(table_path)
    figures = read_figures(report_path)
    if "power_mw" not in figures:
        raise Unreadable(f"{report_path} gives no power_mw")
    netlist = read_verilog(netlist_path)
    roles, sinks, strays = trace_clocks(netlist)

    # Match the table to the netlist
    faults = []
    for instance, (cell, *_) in power.items():
        master = netlist.masters.get(instance)
        if master is None:
            # The routed netlist leaves out fill and decap cells
            if not matches(cell, FILLS):
                faults.append(f"{instance} ({cell}) of the table is not in the netlist")
        elif master != cell:
            faults.append(f"{instance} is a {cell} in the table and a {master} in the netlist")
    faults += [f"{instance} of the netlist is not in the table"
               for instance in netlist.masters if instance not in power]
    if faults:
        raise Unreadable("\n".join(faults[:20] + ([f"... and {len(faults) - 20} more"] if len(faults) > 20 else [])))

    # Sum by class
    counts = Counter()
    totals = {key: [0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    register_power = []
    for instance, (cell, *values) in power.items():
        key = classify(instance, cell, roles)
        counts[key] += 1
        totals[key] = [sum(pair) for pair in zip(totals[key], values)]
        if key == "register":
            register_power.append((values[3] * 1e6, sinks.get(instance, "unclocked")))

    return power, figures, counts, totals, register_power, sinks, strays


def decimals(value, places=3):
    return f"{round(value, places) + 0.0:.{places}f}"


def report(power, figures, counts, totals, register_power, sinks, strays):
    grand = [sum(values[index] for values in totals.values()) * 1e3 for index in range(4)]
    physical = ("fill", "antenna", "tie")

    # Power by class
    rows = []
    for key, label in CLASSES:
        if key == "fill":
            label = "Fill, decap, antenna and tie"
            values = [sum(totals[name][index] for name in physical) * 1e3 for index in range(4)]
            count = sum(counts[name] for name in physical)
        elif key in physical:
            continue
        else:
            values = [value * 1e3 for value in totals[key]]
            count = counts[key]
        rows.append([label, f"{count:,}", *map(decimals, values),
                     decimals(100 * values[3] / grand[3], 1)])
    print("Power by cell class, in mW.")
    print()
    print(simple_table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
                       rows, ["Total", f"{len(power):,}", *map(decimals, grand), "100.0"]))
    print()

    # Against the sign-off's groups
    def mw(*keys):
        return sum(totals[key][3] for key in keys) * 1e3

    comparison = [
        ("Total", "power_mw", grand[3]),
        ("Internal", "internal_power_mw", grand[0]),
        ("Switching", "switching_power_mw", grand[1]),
        ("Leakage", "leakage_power_mw", grand[2]),
        ("Clock buffers and gates", "clock_power_mw", mw("clock_ungated", "clock_gated", "clock_gate")),
        ("Registers", "sequential_power_mw", mw("register")),
        ("SRAM macros", "macro_power_mw", mw("sram")),
        ("All other cells", "combinational_power_mw", mw("hold", "delay", "buffer", "logic", *physical)),
    ]
    rows = []
    for label, figure, value in comparison:
        signoff = figures.get(figure)
        rows.append([label, decimals(value), figure,
                     "not given" if signoff is None else decimals(signoff),
                     "" if signoff is None else f"{round(value - signoff, 3) + 0.0:+.3f}"])
    print("The same power against the figures of the sign-off report, in mW.")
    print()
    print(simple_table(["Classes", "Sum", "Sign-off figure", "Value", "Difference"], rows))
    print()

    # Register power histogram
    top = 12
    bins = {}
    for value, clock in register_power:
        entry = bins.setdefault(min(int(value), top), {"gated": [0, 0.0], "ungated": [0, 0.0],
                                                       "unclocked": [0, 0.0]})
        entry[clock][0] += 1
        entry[clock][1] += value / 1e3
    rows = []
    clocks = ["gated", "ungated"] + (["unclocked"] if any(clock == "unclocked" for _, clock in register_power) else [])
    sums = {clock: [0, 0.0] for clock in clocks}
    for edge in range(top + 1):
        entry = bins.get(edge, {clock: [0, 0.0] for clock in sums})
        row = [f"{edge} to {edge + 1}" if edge < top else f"{top} and over"]
        for clock in sums:
            row += [f"{entry[clock][0]:,}", decimals(entry[clock][1])]
            sums[clock][0] += entry[clock][0]
            sums[clock][1] += entry[clock][1]
        rows.append(row)
    total = ["All"]
    for clock in sums:
        total += [f"{sums[clock][0]:,}", decimals(sums[clock][1])]
    print("Registers by their own power, with the count and the sum in mW of those on gated")
    print("and on ungated clocks (and on no traced clock, where there are any).")
    print()
    headers = ["Power (uW)"]
    for clock in clocks:
        headers += [clock.capitalize(), "Sum"]
    print(simple_table(headers, rows, total))
    print()

    srams = [instance for instance in sinks if matches(power[instance][0], SRAMS)]
    gated = [instance for instance, clock in sinks.items() if clock == "gated" and instance not in srams]
    print(f"Clock sinks: {len(sinks) - len(srams):,} registers, {len(gated):,} of them on gated "
          f"clocks, and {len(srams)} SRAMs")
    if strays:
        print(f"Clock nets also drive {len(strays)} other pins, such as {', '.join(strays[:5])}")
    return grand[3]


def main():
    arguments = sys.argv[1:]
    if len(arguments) > 3 or any(argument.startswith("-") for argument in arguments):
        sys.exit(__doc__.strip())
    defaults = ["build/signoff/winterset/power/instances.tsv",
                "build/winterset/final.v",
                "build/signoff/winterset/report.json"]
    paths = [Path(path) for path in arguments + defaults[len(arguments):]]
    try:
        results = breakdown(*paths)
    except Unreadable as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    total = report(*results)

    signoff = results[1]["power_mw"]
    difference = abs(total - signoff) / signoff
    if difference > TOLERANCE:
        print(f"FAIL  the classes sum to {total:.3f} mW, {100 * difference:.2f} % off "
              f"the sign-off's {signoff:.3f} mW")
        sys.exit(1)
    print(f"PASS  power breakdown  {total:.3f} mW, {100 * difference:.3f} % off the sign-off's total")


if __name__ == "__main__":
    main()
