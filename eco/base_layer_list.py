#!/usr/bin/env python3
# ============================================================================
# base_layer_list.py
# Base and metal layer groups from the PDK
# ============================================================================

# $PYTHON_EXE eco/base_layer_list.py [LIST]
#   LIST        generated list, default eco/base_layers.txt

import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DEFAULT_LIST = Path(__file__).resolve().parent / "base_layers.txt"


class KitError(Exception):
    pass


def technology_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise KitError("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
    for name in ("sg13g2.lyp", "sg13g2.lyt", "sg13g2.map", "drc/rule_decks/layers_def.drc"):
        if not (folder / name).is_file():
            raise KitError(f"{folder / name} is missing")
    return folder


# ----------------------------------------------------------------------------
# Kit sources
# ----------------------------------------------------------------------------

def layer_table(folder):
    """Every layer/datatype of the kit with its name, from the .lyp and the DRC deck."""
    table = {}
    for entry in ElementTree.parse(folder / "sg13g2.lyp").getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match:
            raise KitError(f"sg13g2.lyp: layer source '{source}' of '{name}' not understood")
        table[(int(match[1]), int(match[2]))] = (name.split(".")[0], "lyp")

    # The DRC deck reads a few layers (PEmWind, LDMOS, ...) that the .lyp leaves out
    deck = (folder / "drc/rule_decks/layers_def.drc").read_text()
    pattern = re.compile(r"^(\w+?)_\w+\s*=\s*get_polygons\((\d+),\s*(\d+)\)", re.M)
    found = 0
    for match in pattern.finditer(deck):
        found += 1
        key = (int(match[2]), int(match[3]))
        if key not in table:
            table[key] = (match[1], "drc")
    if found == 0:
        raise KitError("layers_def.drc: no layer definition found")
    return table


def routing_stack(folder):
    """Layer numbers of Metal1 and every via and metal above it, from the .lyt connectivity."""
    root = ElementTree.parse(folder / "sg13g2.lyt").getroot()
    connections = [entry.text.split(",") for entry in root.iter("connection")]
    symbols = {}
    for entry in root.iter("symbols"):
        name, expression = entry.text.split("=", 1)
        symbols[name.strip()] = expression.strip().strip("'")

    # Connections are written bottom, via, top
    stack = ["Metal1"]
    grown = True
    while grown:
        grown = False
        for bottom, via, top in connections:
            if bottom in stack and top not in stack:
                stack += [via, top]
                grown = True

    numbers = {}
    for name in stack:
        if name not in symbols:
            raise KitError(f"sg13g2.lyt: no symbol for {name}")
        layers = {int(layer) for layer, _ in re.findall(r"(\d+)/(\d+)", symbols[name])}
        if len(layers) != 1:
            raise KitError(f"sg13g2.lyt: {name} = '{symbols[name]}' is not one layer")
        numbers[layers.pop()] = name
    return numbers


def map_routing_layers(folder):
    """Layer numbers that the stream map gives to metals and vias."""
    numbers = {}
    for line in (folder / "sg13g2.map").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and re.fullmatch(r"(Top)?(Metal|Via)\d", fields[0]):
            numbers[int(fields[2])] = fields[0]
    return numbers


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def derive():
    """Rows (group, layer, datatypes, name, source), one per layer number."""
    folder = technology_folder()
    table = layer_table(folder)
    stack = routing_stack(folder)

    mapped = map_routing_layers(folder)
    if set(mapped) != set(stack):
        raise KitError(f"routing layers of sg13g2.map {sorted(mapped)} and sg13g2.lyt {sorted(stack)} differ")

    rows = []
    for layer in sorted({layer for layer, _ in table}):
        datatypes = sorted(datatype for number, datatype in table if number == layer)
        names = sorted({table[(layer, datatype)][0] for datatype in datatypes})
        sources = sorted({table[(layer, datatype)][1] for datatype in datatypes})
        group = "metal" if layer in stack else "base"
        rows.append((group, layer, datatypes, "/".join(names), "+".join(sources)))
    if not any(row[0] == "base" for row in rows):
        raise KitError("no base layer found")
    return rows


def render(rows):
    lines = [
        "# " + "=" * 76,
        "# base_layers.txt",
        "# Layer groups of the base-layer comparison",
        "# " + "=" * 76,
        "",
        "# Generated by eco/base_layer_list.py from the PDK's sg13g2.lyp, sg13g2.lyt,",
        "# sg13g2.map and DRC layer definitions. Regenerate it, do not edit it.",
        "#",
        "# The metal group is Metal1 and every via and metal above it, as the .lyt",
        "# connectivity chains them. Every other layer of the kit is a base layer.",
        "# A layer is grouped by its number, so each of its datatypes follows it.",
        "",
        f"# {'group':<6} {'layer':>5}  {'name':<16} {'source':<8} datatypes",
    ]
    for group, layer, datatypes, name, source in rows:
        lines.append(f"{group:<8} {layer:>5}  {name:<16} {source:<8} {' '.join(map(str, datatypes))}")
    return "\n".join(lines) + "\n"


def read_list(path):
    """Rows of a generated list, in the form derive() gives them."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5 or fields[0] not in ("base", "metal") or not all(f.isdigit() for f in [fields[1]] + fields[4:]):
            raise KitError(f"{path}:{number}: line not understood: {line}")
        rows.append((fields[0], int(fields[1]), [int(f) for f in fields[4:]], fields[2], fields[3]))
    if not any(row[0] == "base" for row in rows):
        raise KitError(f"{path}: no base layer listed")
    return rows


if __name__ == "__main__":
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else DEFAULT_LIST
    try:
        rows = derive()
    except KitError as error:
        print(f"base_layer_list: {error}")
        sys.exit(1)
    target.write_text(render(rows))
    base = sum(1 for row in rows if row[0] == "base")
    print(f"base_layer_list: {target}: {base} base and {len(rows) - base} metal layer numbers")
