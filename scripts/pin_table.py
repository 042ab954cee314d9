#!/usr/bin/env python3
# ==========================================================================
# pin_table.py  Pin tables of the block from its LEF or DEF
# ==========================================================================
"""Prints the pins of a LEF macro or a placed DEF as reStructuredText tables,
one for each interface and one for the supplies."""

import re
import sys
import textwrap
from pathlib import Path

# Interfaces in the order of the integration notes
INTERFACES = [
    ("clock and core reset", r"core_clk|core_rst_n"),
    ("sample stream", r"smp_\w+"),
    ("result stream", r"res_\w+"),
    ("register port", r"host_clk|host_rst_n|reg_\w+"),
    ("test", r"test_mode|scan_en|scan_in|scan_out"),
]

# A shape this close to an edge of the outline is a pin of that edge (um)
EDGE_TOLERANCE = 1.0

# DEF orientations as maps of a point relative to the pin's placement
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def new_pin(name):
    return {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# ==========================================================================
# DEF
# ==========================================================================

def read_def(path):
    scale = None
    outline = None
    section = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                scale = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                outline = bounding_box(list(zip(numbers[0::2], numbers[1::2])))
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            elif in_pins:
                section.append(line)
    if scale is None or outline is None:
        fail(f"{path.name} has no UNITS or DIEAREA line")
    if not section:
        fail(f"{path.name} has no PINS section")

    outline = tuple(value / scale for value in outline)
    pins = []
    for statement in " ".join(section).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"unread statement in the PINS section: {' '.join(tokens[:6])}")
        pins.append(read_def_pin(tokens, scale))
    return outline, pins


def read_def_pin(tokens, scale):
    pin = new_pin(tokens[1].replace("\\", ""))
    pending = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            index += 2
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = tokens[index]
                index += 1
            elif key in ("LAYER", "POLYGON"):
                layer = tokens[index]
                index += 1
                start = index
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
                points = coordinate_pairs(tokens[start:index])
                if (key == "LAYER" and len(points) != 2) or len(points) < 2:
                    fail(f"pin {pin['name']}: unread {key} shape on {layer}")
                box = bounding_box(points)
                pending.append((layer, [box[0:2], box[2:4]]))
            elif key in ("FIXED", "PLACED", "COVER"):
                place = coordinate_pairs(tokens[index:index + 4])
                orient = tokens[index + 4] if index + 4 < len(tokens) else ""
                if len(place) != 1 or orient not in ORIENTATIONS:
                    fail(f"pin {pin['name']}: unread placement")
                index += 5
                x0, y0 = place[0]
                for layer, points in pending:
                    moved = [ORIENTATIONS[orient](x, y) for x, y in points]
                    box = bounding_box([(x0 + x, y0 + y) for x, y in moved])
                    pin["shapes"].append((layer, tuple(value / scale for value in box)))
                pending = []
        else:
            index += 1
    if pending:
        fail(f"pin {pin['name']} has a shape without a placement")
    return pin


def coordinate_pairs(tokens):
    pairs = []
    for index, token in enumerate(tokens):
        if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            pairs.append((float(tokens[index + 1]), float(tokens[index + 2])))
    return pairs


# ==========================================================================
# LEF
# ==========================================================================

def read_lef(path, macro_name):
    text = re.sub(r"#[^\n]*", "", path.read_text())
    tokens = []
    for line_number, line in enumerate(text.splitlines()):
        for word in re.findall(r"[^\s;]+|;", line):
            tokens.append((word, line_number))

    macros = {}
    macro = None
    pin = None
    in_port = False
    layer = None
    index = 0
    while index < len(tokens):
        word, line_number = tokens[index]
        if word in ("MACRO", "PIN") and index + 1 < len(tokens):
            name = tokens[index + 1][0].replace("\\", "")
            index += 2
            if word == "MACRO":
                macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": []}
                macros[name] = macro
            elif macro is not None:
                pin = new_pin(name)
                macro["pins"].append(pin)
            continue
        if word in ("PORT", "OBS"):
            in_port = word == "PORT" and pin is not None
            layer = None
            index += 1
            continue
        if word == "END":
            name = ""
            if index + 1 < len(tokens) and tokens[index + 1][1] == line_number:
                name = tokens[index + 1][0].replace("\\", "")
                index += 1
            index += 1
            if not name:
                in_port = False
            elif pin is not None and name == pin["name"]:
                pin = None
            elif macro is not None and name == macro["name"]:
                macro = None
            continue

        statement = []
        while index < len(tokens) and tokens[index][0] != ";":
            statement.append(tokens[index][0])
            index += 1
        index += 1
        if not statement or macro is None:
            continue
        key = statement[0]
        if key == "SIZE" and pin is None and len(statement) >= 4:
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif key == "ORIGIN" and pin is None and len(statement) >= 3:
            macro["origin"] = (float(statement[1]), float(statement[2]))
        elif pin is not None and not in_port and key in ("DIRECTION", "USE") and len(statement) >= 2:
            pin[key.lower()] = statement[1]
        elif in_port and key == "LAYER" and len(statement) >= 2:
            layer = statement[1]
        elif in_port and key in ("RECT", "POLYGON"):
            numbers = [float(word) for word in statement[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            if statement[1:2] == ["MASK"]:
                numbers = numbers[1:]
            if layer is None or len(numbers) < 4 or len(numbers) % 2:
                fail(f"pin {pin['name']}: unread {key} statement")
            pin["shapes"].append((layer, bounding_box(list(zip(numbers[0::2], numbers[1::2])))))

    if not macros:
        fail(f"{path.name} has no MACRO")
    if macro_name is None:
        if len(macros) > 1:
            fail(f"{path.name} has {len(macros)} macros; name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        fail(f"{path.name} has no macro {macro_name}")
    chosen = macros[macro_name]
    if chosen["size"] is None:
        fail(f"macro {macro_name} has no SIZE")

    # Shapes are moved so that the outline starts at the origin
    dx, dy = chosen["origin"]
    for pin in chosen["pins"]:
        pin["shapes"] = [(layer, (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
                         for layer, (x1, y1, x2, y2) in pin["shapes"]]
    width, height = chosen["size"]
    return (0.0, 0.0, width, height), chosen["pins"]


# ==========================================================================
# Tables
# ==========================================================================

def side_of(box, outline):
    gaps = {
        "west": box[0] - outline[0],
        "south": box[1] - outline[1],
        "east": outline[2] - box[2],
        "north": outline[3] - box[3],
    }
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE else "inside"


def sort_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:.3f}"


def signal_rows(pins, outline):
    rows = []
    for pin in sorted(pins, key=lambda pin: sort_key(pin["name"])):
        box = bounding_box([corner for _, shape in pin["shapes"]
                            for corner in (shape[0:2], shape[2:4])])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        rows.append([pin["name"], pin["direction"].lower(), side_of(box, outline), " ".join(layers),
                     number((box[0] + box[2]) / 2), number((box[1] + box[3]) / 2)])
    return rows


def supply_row(pin, outline):
    shapes = [shape for _, shape in pin["shapes"]]
    layers = sorted({layer for layer, _ in pin["shapes"]})

    # Straps are described across their run, upright ones by x
    upright = all((y2 - y1) >= (x2 - x1) for x1, y1, x2, y2 in shapes)
    axis = 0 if upright else 1
    widths = {round(shape[axis + 2] - shape[axis], 3) for shape in shapes}
    lengths = sorted(round(shape[3 - axis] - shape[1 - axis], 3) for shape in shapes)
    width = number(widths.pop()) if len(widths) == 1 else "mixed"
    length = number(lengths[0])
    if lengths[-1] != lengths[0]:
        length = f"{length} to {number(lengths[-1])}"

    centres = sorted(round((shape[axis] + shape[axis + 2]) / 2, 3) for shape in shapes)
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    pitch = number(steps.pop()) if len(steps) == 1 else "irregular"
    sides = sorted({side_of(shape, outline) for shape in shapes})
    return [pin["name"], pin["use"].lower(), " ".join(layers), " ".join(sides), str(len(shapes)),
            width, length, "x" if upright else "y", number(centres[0]), number(centres[-1]), pitch]


def main():
    arguments = sys.argv[1:]
    macro_name = None
    if "--macro" in arguments:
        at = arguments.index("--macro")
        if at + 1 >= len(arguments):
            fail("--macro needs a name")
        macro_name = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) != 1:
        fail("usage: pin_table.py FILE [--macro NAME]")
    path = Path(arguments[0])
    if not path.is_file():
        fail(f"{path} is not a file")

    # Format by content, since names vary
    with open(path) as stream:
        head = stream.read(65536)
    if re.search(r"^\s*DESIGN\s", head, re.MULTILINE):
        kind = "DEF"
        outline, pins = read_def(path)
    elif re.search(r"^\s*MACRO\s", path.read_text(), re.MULTILINE):
        kind = "LEF"
        outline, pins = read_lef(path, macro_name)
    else:
        fail(f"{path.name} is neither a DEF nor a LEF")

    if not pins:
        fail(f"{path.name} has no pins")
    for pin in pins:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no placed shape")

    supplies = [pin for pin in pins if pin["use"].upper() in ("POWER", "GROUND")]
    signals = [pin for pin in pins if pin not in supplies]
    groups = {name: [] for name, _ in INTERFACES}
    for pin in signals:
        base = sort_key(pin["name"])[0]
        owners = [name for name, pattern in INTERFACES if re.fullmatch(pattern, base)]
        if len(owners) != 1:
            fail(f"pin {pin['name']} belongs to {len(owners)} interfaces")
        groups[owners[0]].append(pin)

    # Shape sizes of the signal pins, by layer
    sizes = {}
    for pin in signals:
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            sizes.setdefault(layer, set()).add((round(x2 - x1, 3), round(y2 - y1, 3)))
    size_text = []
    for layer in sorted(sizes):
        if len(sizes[layer]) == 1:
            width, height = next(iter(sizes[layer]))
            size_text.append(f"{layer} are {number(width)} um wide and {number(height)} um high")
        else:
            size_text.append(f"{layer} have {len(sizes[layer])} sizes")

    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    print(f".. Generated by scripts/pin_table.py from {path.name}, not to be edited by hand")
    print()
    lead = (f"These tables are generated by ``scripts/pin_table.py`` from ``{path.name}`` ({kind}). "
            f"The outline is {number(width)} um wide and {number(height)} um high. "
            "Positions are the centres of the pin shapes, in microns from the lower left corner "
            "of the outline. Signal pin shapes on " + ", and on ".join(size_text) + ".")
    print(textwrap.fill(lead, 76))

    # Summary, with each interface's stretch along its edge
    summary = []
    for name, _ in INTERFACES:
        rows = signal_rows(groups[name], outline)
        if not rows:
            continue
        sides = sorted({row[2] for row in rows})
        layers = sorted({layer for row in rows for layer in row[3].split()})
        start = end = "-"
        if len(sides) == 1 and sides[0] in ("west", "east", "north", "south"):
            along = 5 if sides[0] in ("west", "east") else 4
            positions = [float(row[along]) for row in rows]
            start, end = number(min(positions)), number(max(positions))
        summary.append([name[0].upper() + name[1:], str(len(rows)), " ".join(sides), " ".join(layers), start, end])
    print()
    print(textwrap.fill("The interfaces are summarized below, with the stretch of pin centres along "
                        "their edge (y on the west and east edges, x on the north and south edges).", 76))
    print()
    print(table(["Interface", "Pins", "Side", "Layer", "From (um)", "To (um)"], summary))

    for name, _ in INTERFACES:
        if not groups[name]:
            continue
        print()
        print(f"The {name} pins are listed below.")
        print()
        print(table(["Pin", "Direction", "Side", "Layer", "x (um)", "y (um)"],
                    signal_rows(groups[name], outline)))

    if supplies:
        print()
        print(textwrap.fill("The supply pins are listed below. Each is a set of straps, given by their "
                            "count, width and length, and by the first and last centre and the pitch "
                            "along the axis across them.", 76))
        print()
        print(table(["Net", "Use", "Layer", "Side", "Straps", "Width (um)", "Length (um)", "Axis",
                     "First (um)", "Last (um)", "Pitch (um)"],
                    [supply_row(pin, outline) for pin in sorted(supplies, key=lambda pin: pin["name"])]))


if __name__ == "__main__":
    main()
