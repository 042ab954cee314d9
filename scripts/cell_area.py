#!/usr/bin/env python3
# ==========================================================================
# cell_area.py  Cell area of the routed design by cell class
# ==========================================================================
"""Usage: cell_area.py [DEF [LEF ...]]

DEF defaults to build/winterset/final.def. Without LEF files the standard
cell LEF of the platform and the LEF of each SRAM in the DEF are read."""

import os
import sys
from collections import Counter
from pathlib import Path

from power_breakdown import (CLASSES, FILLS, Netlist, Unreadable, classify, decimals,
                             matches, simple_table, trace_clocks)


# ==========================================================================
# LEF
# ==========================================================================

def read_lef(path, sites, masters):
    """Adds the sites and the macros of one LEF, {name: (width, height)} in
    um, and each macro's class."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    kind = name = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
            kind, name = words
            macro_class = None
        elif name is not None and words[0] == "CLASS" and kind == "MACRO" and macro_class is None:
            macro_class = words[1]
        elif name is not None and words[0] == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read the size of {name}")
            if kind == "SITE":
                sites[name] = size
            else:
                masters[name] = (size, macro_class)
        elif name is not None and words[:2] == ["END", name]:
            if kind == "MACRO" and name not in masters:
                raise Unreadable(f"{path}: macro {name} has no size")
            kind = name = None


def default_lefs(sram_masters):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise Unreadable(f"{variable} is not set, so the LEF files cannot be found")
    lefs = [Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs += [sram_dir / f"{master}.lef" for master in sorted(sram_masters)]
    return lefs


# ==========================================================================
# DEF
# ==========================================================================

def read_def(path):
    """Returns the netlist, the database units per um and the rows as
    (site, x, y, orientation, columns, rows, step x, step y)."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    netlist = Netlist()
    rows = []
    units = None
    section = None
    statement = []
    net = None
    collecting = False

    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "ROW":
                    try:
                        rows.append((words[2], int(words[3]), int(words[4]), words[5],
                                     int(words[7]), int(words[9]), int(words[11]), int(words[12])))
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{number}: cannot read the row {line.strip()}")
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if words[:2] == ["END", section]:
                section = None
                continue

            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise Unreadable(f"{path}:{number}: cannot read the component {' '.join(statement)}")
                name = statement[1].replace("\\", "")
                if name in netlist.masters:
                    raise Unreadable(f"{path}:{number}: component {name} appears twice")
                netlist.masters[name] = statement[2]
                netlist.pins[name] = {}
                statement = []
                continue

            # Connections come before the first '+' of a net, its wires after
            if words[0] == "-":
                if len(words) < 2:
                    raise Unreadable(f"{path}:{number}: a net without a name")
                net = words[1].replace("\\", "")
                words = words[2:]
                collecting = True
            if not collecting:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    collecting = False
                    break
                if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise Unreadable(f"{path}:{number}: cannot read the connections of {net}")
                instance = words[index + 1].replace("\\", "")
                pin = words[index + 2].replace("\\", "")
                if instance == "PIN":
                    netlist.port_nets[pin] = net
                elif instance not in netlist.pins:
                    raise Unreadable(f"{path}:{number}: net {net} reaches {instance}, which is no component")
                else:
                    netlist.connect(instance, pin, net)
                index += 4

    if section is not None:
        raise Unreadable(f"{path} ends inside its {section}")
    if units is None or not rows or not netlist.masters:
        raise Unreadable(f"{path} lacks its units, rows or components")
    return netlist, units, rows


def core_box(rows, sites, units):
    """Bounding box of the rows, in um, as the database gives the core."""
    boxes = []
    for site, x, y, orientation, columns, count, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"the rows use the site {site}, which no LEF defines")
        if orientation not in ("N", "S", "FN", "FS"):
            raise Unreadable(f"a row at {x} {y} is turned to {orientation}")
        width, height = sites[site]
        x2 = x / units + (columns - 1) * step_x / units + width
        y2 = y / units + (count - 1) * step_y / units + height
        boxes.append((x / units, y / units, x2, y2))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ==========================================================================
# Area
# ==========================================================================

def main():
    arguments = sys.argv[1:]
    if any(argument.startswith("-") for argument in arguments):
        sys.exit(__doc__.strip())
    def_path = Path(arguments[0] if arguments else "build/winterset/final.def")
    try:
        netlist, units, rows = read_def(def_path)
        used = set(netlist.masters.values())
        lef_paths = [Path(path) for path in arguments[1:]] or \
            default_lefs(master for master in used if master.startswith("RM_"))
        sites = {}
        masters = {}
        for lef_path in lef_paths:
            read_lef(lef_path, sites, masters)
        unknown = sorted(used - set(masters))
        if unknown:
            raise Unreadable(f"no LEF defines {', '.join(unknown)}")
        core = core_box(rows, sites, units)
        roles, _, strays = trace_clocks(netlist)
        counts = Counter()
        areas = Counter()
        for name, master in netlist.masters.items():
            key = classify(name, master, roles)
            (width, height), _ = masters[master]
            counts[key] += 1
            areas[key] += width * height
    except Unreadable as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    table = []
    for key, label in CLASSES:
        table.append([label, f"{counts[key]:,}", f"{areas[key]:,.0f}",
                      decimals(100 * areas[key] / core_area, 2)])
    total_area = sum(areas.values())
    print(f"Cell area by class in {def_path}, in um2 and as a share of the core.")
    print()
    print(simple_table(["Class", "Cells", "Area (um2)", "Core (%)"], table,
                       ["Total", f"{sum(counts.values()):,}", f"{total_area:,.0f}",
                        decimals(100 * total_area / core_area, 2)]))
    print()
    if strays:
        print(f"Clock nets also drive {len(strays)} other pins, such as {', '.join(strays[:5])}")

    # Utilization as the layout check counts it, fill and decap left out
    macro_area = 0.0
    cell_area = 0.0
    for name, master in netlist.masters.items():
        (width, height), macro_class = masters[master]
        if macro_class == "BLOCK":
            macro_area += width * height
        elif not matches(master, FILLS):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"Routed utilization {utilization:.2f} % (cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, core {core_area:.0f} um2)")


if __name__ == "__main__":
    main()
