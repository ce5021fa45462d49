# ============================================================================
# pin_order.py
# Pin order table of the block from its DEF
# ============================================================================

# python3 scripts/pin_order.py [DEF [RST]]
#   DEF         routed layout, default build/clew_dms/final.def
#   RST         generated table, default doc/pin_order.rst
#
# The table holds only what the layout fixes, so that regenerating it from
# the same layout leaves the file unchanged.

import re
import sys

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/clew_dms/final.def"
rst_path = sys.argv[2] if len(sys.argv) > 2 else "doc/pin_order.rst"
interface_path = "doc/interface.rst"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pins of the layout
# ----------------------------------------------------------------------------

# Each orientation maps a pin's own (x, y) to the die
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        in_pins = False
        statement = []
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    pins.append(" ".join(statement))
                    statement = []
    if units is None or die is None or not pins:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    return units, die, pins


def parse_pin(text, units):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", text).group(1)
    use = re.search(r"\+ USE (\w+)", text)
    use = use.group(1) if use else "SIGNAL"
    ports = []
    for port in text.split("+ PORT")[1:]:
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not shapes or not place:
            fail(f"pin {name} has a port without a shape or a place")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *corners in shapes:
            x0, y0, x1, y1 = (int(value) for value in corners)
            a = turn(x0, y0)
            b = turn(x1, y1)
            ports.append({
                "layer": layer,
                "x0": (min(a[0], b[0]) + origin_x) / units,
                "y0": (min(a[1], b[1]) + origin_y) / units,
                "x1": (max(a[0], b[0]) + origin_x) / units,
                "y1": (max(a[1], b[1]) + origin_y) / units,
            })
    if not ports:
        fail(f"pin {name} has no port")
    return {"name": name, "direction": direction, "use": use, "ports": ports}


units, die, texts = read_def(def_path)
die_x0, die_y0, die_x1, die_y1 = (value / units for value in die)
pins = [parse_pin(text, units) for text in texts]
signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]

# Edge and distance along it, from the south-west corner
for pin in signals:
    if len(pin["ports"]) != 1:
        fail(f"signal pin {pin['name']} has {len(pin['ports'])} shapes")
    shape = pin["ports"][0]
    pin["layer"] = shape["layer"]
    pin["x"] = (shape["x0"] + shape["x1"]) / 2
    pin["y"] = (shape["y0"] + shape["y1"]) / 2
    gaps = {
        "south": shape["y0"] - die_y0,
        "north": die_y1 - shape["y1"],
        "west": shape["x0"] - die_x0,
        "east": die_x1 - shape["x1"],
    }
    pin["edge"] = min(gaps, key=gaps.get)
    if gaps[pin["edge"]] > 1e-6:
        fail(f"pin {pin['name']} does not touch the die edge")
    pin["along"] = pin["x"] - die_x0 if pin["edge"] in ("south", "north") else pin["y"] - die_y0

edges = {}
for pin in sorted(signals, key=lambda pin: pin["along"]):
    edges.setdefault(pin["edge"], []).append(pin)
for edge_pins in edges.values():
    for index, pin in enumerate(edge_pins):
        pin["position"] = index

# ----------------------------------------------------------------------------
# Order of the interface
# ----------------------------------------------------------------------------

# The tables of Clew-DMS interface, section 1.5, west to east, one for each
# edge that the paragraph above it names
def bus_range(first, last):
    head = re.match(r"(\w+)\[(\d+)\]$", first)
    tail = re.match(r"(\w+)\[(\d+)\]$", last)
    if not head or not tail or head.group(1) != tail.group(1):
        fail(f"cannot expand the range {first} to {last} of the interface's pin order")
    step = 1 if int(tail.group(2)) >= int(head.group(2)) else -1
    return [f"{head.group(1)}[{bit}]" for bit in range(int(head.group(2)), int(tail.group(2)) + step, step)]


def interface_order(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = next((index for index, line in enumerate(lines) if line.strip() == "1.5 Pin order"), None)
    if start is None:
        fail(f"{path} has no section 1.5 Pin order")
    order = {}
    rows = {}
    edge = None
    for line in lines[start + 2:]:
        if re.match(r"^\d+\.\s", line) or re.match(r"^\d+\.\d+\s", line):
            break
        named = re.findall(r"\b(south|north|east|west) edge\b", line)
        if named and "``" not in line:
            edge = named[0]
        row = re.match(r"^(\d+)(?: to (\d+))?\s{2,}(.*``.*)$", line)
        if not row:
            continue
        if edge is None:
            fail("a row of the interface's pin order comes before any edge is named")
        first_position = int(row.group(1))
        last_position = int(row.group(2) or row.group(1))
        names = re.findall(r"``([^`]+)``", row.group(3))
        if " to " in row.group(3).replace("``", "") and len(names) == 2 and "," not in row.group(3):
            names = bus_range(*names)
        if len(names) != last_position - first_position + 1:
            fail(f"interface row {row.group(0).strip()} lists {len(names)} ports for its positions")
        if len(order.get(edge, [])) != first_position:
            fail(f"interface row at position {first_position} on the {edge} edge does not follow the one before")
        order.setdefault(edge, []).extend(names)
        rows.setdefault(edge, []).append((first_position, last_position, row.group(3).strip()))
    if not order:
        fail(f"no pin order rows found in section 1.5 of {path}")
    return order, rows


order, rows = interface_order(interface_path)

# The layout must hold exactly the interface's order on each edge
for edge in sorted(set(order) | set(edges)):
    expected = order.get(edge, [])
    placed = [pin["name"] for pin in edges.get(edge, [])]
    if placed != expected:
        for index, (want, got) in enumerate(zip(expected + [None] * len(placed), placed + [None] * len(expected))):
            if want != got:
                fail(f"{edge} edge position {index}: the layout has {got}, the interface order {want}")

# ----------------------------------------------------------------------------
# Generated table
# ----------------------------------------------------------------------------


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value):
    return f"{value:,.2f}"


by_name = {pin["name"]: pin for pin in signals}
out = [
    ".. ============================================================================",
    ".. pin_order.rst",
    ".. Pin order and positions of Clew-DMS, generated",
    ".. ============================================================================",
    "",
    "=========================",
    "Clew-DMS pin order",
    "=========================",
    "",
    "This document is generated by scripts/pin_order.py from the routed layout",
    f"({def_path.split('/')[-1]}) and is not edited by hand. "
    f"The die measures {um(die_x1 - die_x0)} by",
    f"{um(die_y1 - die_y0)} um. Every signal pin is a {signals[0]['layer']} rectangle on the die edge, and the",
    "supply pins are straps over the whole core. Positions are counted from 0 at the",
    "west end of each edge, and distances along the edge from the south-west corner.",
    "The script fails unless the order on each edge is exactly the one given in the",
    "interface document (Clew-DMS interface, section 1.5).",
    "",
    "1. Bus order",
    "============",
    "",
]

section = 1
for edge in [edge for edge in ("south", "north", "east", "west") if edge in rows]:
    out += [
        f"The {edge} edge carries its ports in the order below, west to east, with",
        "bit 0 of each bus first. The RGB stream follows the bit order of the color" if edge == "south" else
        "each bus in ascending bit order.",
    ]
    if edge == "south":
        out += ["pipeline."]
    out += [""]
    body = []
    for first, last, names in rows[edge]:
        start = by_name[order[edge][first]]
        end = by_name[order[edge][last]]
        body.append((f"{first}" if first == last else f"{first} to {last}", names,
                     um(start["along"]) if first == last else f"{um(start['along'])} to {um(end['along'])}"))
    out += table(("positions", "ports", "distance (um)"), body) + [""]

section += 1
out += [f"{section}. Signal pins", "=" * (len(str(section)) + 13), ""]
out += [
    "Every signal pin is listed below by edge and position. The center is given",
    "in die coordinates.",
    "",
]
body = []
for edge in [edge for edge in ("south", "north", "east", "west") if edge in edges]:
    for pin in edges[edge]:
        body.append((pin["name"], pin["direction"].lower(), edge, pin["position"], um(pin["along"]),
                     pin["layer"], um(pin["x"]), um(pin["y"])))
out += table(("pin", "direction", "edge", "position", "distance (um)", "layer", "x (um)", "y (um)"), body) + [""]

section += 1
out += [f"{section}. Supply pins", "=" * (len(str(section)) + 13), ""]
out += [
    "The supply pins are the straps of the block's grid, listed below. The chip",
    "joins them from the layer above.",
    "",
]
body = []
for pin in supplies:
    straps = sorted(pin["ports"], key=lambda shape: shape["x0"])
    layers = sorted({shape["layer"] for shape in straps})
    centers = [(shape["x0"] + shape["x1"]) / 2 for shape in straps]
    widths = sorted({round(shape["x1"] - shape["x0"], 3) for shape in straps})
    pitches = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
    body.append((pin["name"], pin["use"].lower(), ", ".join(layers), len(straps),
                 ", ".join(um(width) for width in widths), ", ".join(um(pitch) for pitch in pitches),
                 f"{um(centers[0])} to {um(centers[-1])}",
                 f"{um(min(shape['y0'] for shape in straps))} to {um(max(shape['y1'] for shape in straps))}"))
out += table(("pin", "use", "layer", "straps", "width (um)", "pitch (um)", "x of centers (um)", "y (um)"), body)

with open(rst_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"pin_order: {len(signals)} signal pins on {', '.join(sorted(edges))}, {len(supplies)} supply pins, "
      f"order of the interface held; wrote {rst_path}")
