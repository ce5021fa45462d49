#!/usr/bin/env python3
# ============================================================================
# patch_cone.py
# Cone cut and netlist check for ECO patch logic
# ============================================================================

import json
import re
import sys
from collections import Counter

SPARE_GATES = [
    "sg13g2_inv_1",
    "sg13g2_nand2_1",
    "sg13g2_nor2_1",
    "sg13g2_a21oi_1",
    "sg13g2_o21ai_1",
    "sg13g2_nand3_1",
    "sg13g2_a22oi_1",
    "sg13g2_xnor2_1",
    "sg13g2_xor2_1",
    "sg13g2_mux2_1",
]
SPARE_FLOP = "sg13g2_sdfrbpq_1"
TOP = "clew_dms"
PATCH = "clew_dms_eco_patch"


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Points file
# ----------------------------------------------------------------------------

def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            kind = line[0]
            if kind in ("register", "output") and len(line) == 2:
                points.append({"kind": kind, "name": line[1]})
            elif kind == "new" and len(line) == 4:
                points.append({"kind": kind, "name": line[1], "clock": line[2], "reset": line[3]})
            elif kind == "alias" and len(line) == 3:
                points.append({"kind": kind, "name": line[1], "netlist": line[2]})
            else:
                raise PatchError(f"{path} line {number} not understood: {' '.join(line)}")
    if not [point for point in points if point["kind"] != "alias"]:
        raise PatchError(f"{path} lists no point")
    return points


# ----------------------------------------------------------------------------
# Spare-kind Liberty
# ----------------------------------------------------------------------------

# Every spare gate is given unit area, so that ABC's area recovery counts
# cells, which is what a cluster runs out of.
def write_liberty(source, target):
    text = open(source).read()
    starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
    if not starts:
        raise PatchError(f"no cell group in {source}")
    header = text[:starts[0]]
    groups = {}
    for start in starts:
        depth = 0
        position = text.index("{", start)
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        group = text[start:position + 1]
        name = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", group).group(1)
        groups[name] = group
    missing = [cell for cell in SPARE_GATES if cell not in groups]
    if missing:
        raise PatchError(f"spare kinds missing from {source}: {' '.join(missing)}")
    with open(target, "w") as handle:
        handle.write(header)
        for cell in SPARE_GATES:
            handle.write(re.sub(r"area\s*:\s*[\d.]+\s*;", "area : 1.0;", groups[cell], count=1))
            handle.write("\n")
        handle.write("}\n")


# ----------------------------------------------------------------------------
# Cone cut
# ----------------------------------------------------------------------------

def bit_name(base, index, width):
    return base if width == 1 else f"{base}[{index}]"


def is_register(cell):
    return cell["type"].startswith("$_") and ("FF" in cell["type"] or "DLATCH" in cell["type"])


def cut(flat_path, points_path, cone_path, meta_path):
    entries = read_points(points_path)
    points = [entry for entry in entries if entry["kind"] != "alias"]
    aliases = {entry["name"]: entry["netlist"] for entry in entries if entry["kind"] == "alias"}
    rtl_names = {netlist: rtl for rtl, netlist in aliases.items()}
    design = json.load(open(flat_path))
    if TOP not in design["modules"]:
        raise PatchError(f"module {TOP} not in the elaborated design")
    module = design["modules"][TOP]
    cells = module["cells"]

    # drivers and stop points
    driver = {}
    stop = {}
    registers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                stop[bit] = {"name": bit_name(name, index, width), "kind": "port"}
    for name, cell in cells.items():
        if is_register(cell):
            register = name.split("$", 1)[0]
            if register in registers:
                raise PatchError(f"two register cells are named {register}")
            registers[register] = name
            stop[cell["connections"]["Q"][0]] = {"name": aliases.get(register, register),
                                                 "rtl": register, "kind": "register"}
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            bits = cell["connections"][port]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    if cell["type"].startswith("$"):
                        driver[bit] = name
                    else:
                        stop[bit] = {"name": bit_name(f"{name}.{port}", index, len(bits)),
                                     "kind": "macro", "instance": name, "pin": port}

    for register in aliases:
        if register not in registers:
            raise PatchError(f"alias {register} is not a register of the changed RTL")

    # point targets
    targets = []
    new_registers = []
    for point in points:
        name = point["name"]
        if point["kind"] == "output":
            found = None
            for port, entry in module["ports"].items():
                width = len(entry["bits"])
                for index, bit in enumerate(entry["bits"]):
                    if bit_name(port, index, width) == name and entry["direction"] == "output":
                        found = bit
            if found is None:
                raise PatchError(f"point {name} is not an output port of the changed RTL")
            targets.append({"point": name, "kind": "output", "port": name, "bit": found})
            continue
        if rtl_names.get(name, name) not in registers:
            raise PatchError(f"point {name} is not a register of the changed RTL")
        cell = cells[registers[rtl_names.get(name, name)]]
        target = {"point": name, "kind": point["kind"], "port": f"{name}.D",
                  "bit": cell["connections"]["D"][0], "type": cell["type"]}
        if point["kind"] == "new":
            reference = point["clock"]
            if rtl_names.get(reference, reference) not in registers:
                raise PatchError(f"clock reference {reference} of {name} is not a register of the changed RTL")
            other = cells[registers[rtl_names.get(reference, reference)]]
            for pin in ("C", "R"):
                if cell["connections"].get(pin) != other["connections"].get(pin):
                    raise PatchError(f"{name} and {reference} differ on pin {pin} in the changed RTL")
            if cell["type"] != "$_DFF_PN0_" or point["reset"] != "0":
                raise PatchError(f"{name} ({cell['type']}, reset {point['reset']}) does not fit "
                                 f"{SPARE_FLOP}, which resets low to 0")
            target.update({"clock": reference, "reset": point["reset"],
                           "q": cell["connections"]["Q"][0]})
            new_registers.append(target)
        targets.append(target)

    # cone walk
    needed = set()
    pending = [target["bit"] for target in targets]
    seen = set()
    while pending:
        bit = pending.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit in stop:
            continue
        if bit not in driver:
            raise PatchError(f"net bit {bit} in the cone has no driver")
        name = driver[bit]
        if name in needed:
            continue
        needed.add(name)
        cell = cells[name]
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                pending.extend(cell["connections"][port])

    # patch module
    ports = {}
    used_stops = sorted((bit for bit in seen if bit in stop), key=lambda bit: stop[bit]["name"])
    new_q = {target["q"]: target for target in new_registers}
    for bit in used_stops:
        if bit not in new_q:
            ports[stop[bit]["name"]] = {"direction": "input", "bits": [bit]}
    for target in targets:
        if target["kind"] != "new":
            ports[target["port"]] = {"direction": "output", "bits": [target["bit"]]}
    patch_cells = {name: cells[name] for name in sorted(needed)}
    next_bit = max([0] + [bit for entry in module["netnames"].values()
                          for bit in entry["bits"] if isinstance(bit, int)]) + 1
    for target in new_registers:
        clock_bit, reset_bit = next_bit, next_bit + 1
        next_bit += 2
        ports.setdefault(f"{target['clock']}.CLK", {"direction": "input", "bits": [clock_bit]})
        ports.setdefault(f"{target['clock']}.RESET_B", {"direction": "input", "bits": [reset_bit]})
        patch_cells[f"{target['point']}$eco"] = {
            "hide_name": 0,
            "type": SPARE_FLOP,
            "parameters": {},
            "attributes": {"keep": "00000000000000000000000000000001"},
            "port_directions": {"Q": "output", "CLK": "input", "D": "input",
                                "SCD": "input", "SCE": "input", "RESET_B": "input"},
            "connections": {"Q": [target["q"]],
                            "CLK": ports[f"{target['clock']}.CLK"]["bits"],
                            "D": [target["bit"]], "SCD": ["0"], "SCE": ["0"],
                            "RESET_B": ports[f"{target['clock']}.RESET_B"]["bits"]},
        }
    netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}}
                for name, port in ports.items()}
    for target in new_registers:
        netnames[target["point"]] = {"hide_name": 0, "bits": [target["q"]], "attributes": {}}
        netnames[f"{target['point']}.D"] = {"hide_name": 0, "bits": [target["bit"]],
                                            "attributes": {"keep": "00000000000000000000000000000001"}}
    cone = {"creator": "patch_cone.py",
            "modules": {PATCH: {"attributes": {"top": "00000000000000000000000000000001"},
                                "ports": ports, "cells": patch_cells, "netnames": netnames}}}
    json.dump(cone, open(cone_path, "w"), indent=1)

    meta = {"stops": {stop[bit]["name"]: stop[bit] for bit in used_stops if bit not in new_q},
            "points": [{key: value for key, value in target.items() if key not in ("bit", "q")}
                       for target in targets]}
    json.dump(meta, open(meta_path, "w"), indent=1)
    print(f"cone: {len(targets)} points, {len(needed)} RTL cells, {len(meta['stops'])} stop points")


# ----------------------------------------------------------------------------
# Released netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    ports = set()
    flops = {}
    instances = set()
    declaration = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\\$.\[\]]+)\s*;")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        match = declaration.match(line)
        if match:
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports.add((match.group(1), f"{name}[{index}]"))
            else:
                ports.add((match.group(1), name))
            continue
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = match.group(2).lstrip("\\")
            instances.add(name)
            if match.group(1).startswith("sg13g2_sdf") or match.group(1).startswith("sg13g2_df"):
                flops.setdefault(name.split("$", 1)[0], name)
    if not flops:
        raise PatchError(f"no flop instance read from {path}")
    return ports, flops, instances


# ----------------------------------------------------------------------------
# Patch report
# ----------------------------------------------------------------------------

def net_of(bit, names):
    if bit in ("0", "1"):
        return bit
    if bit not in names:
        raise PatchError(f"patch net bit {bit} has no name")
    return names[bit]


def report(mapped_path, meta_path, netlist_path, patch_path):
    meta = json.load(open(meta_path))
    mapped = json.load(open(mapped_path))["modules"]
    if PATCH not in mapped:
        raise PatchError(f"module {PATCH} missing from the mapped patch")
    module = mapped[PATCH]
    ports, flops, instances = read_netlist(netlist_path)

    # stop points and points in the released netlist
    failures = []
    for name, entry in meta["stops"].items():
        if entry["kind"] == "register" and name not in flops:
            failures.append(f"stop point {name} is no flop instance of the netlist")
        elif entry["kind"] == "port" and ("input", name) not in ports:
            failures.append(f"stop point {name} is no input port of the netlist")
        elif entry["kind"] == "macro" and entry["instance"] not in instances:
            failures.append(f"stop point {name} has no instance {entry['instance']} in the netlist")
    for point in meta["points"]:
        name = point["point"]
        if point["kind"] == "register" and name not in flops:
            failures.append(f"point {name} is no flop instance of the netlist")
        elif point["kind"] == "output" and ("output", name) not in ports:
            failures.append(f"point {name} is no output port of the netlist")
        elif point["kind"] == "new":
            if name in flops:
                failures.append(f"new register {name} already exists in the netlist")
            if point["clock"] not in flops:
                failures.append(f"clock reference {point['clock']} is no flop instance of the netlist")
    if failures:
        raise PatchError("; ".join(failures))

    # nets
    names = {}
    for name, entry in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for bit in entry["bits"]:
            names.setdefault(bit, name)
    for name, port in module["ports"].items():
        names[port["bits"][0]] = name

    gates = []
    counts = Counter()
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in SPARE_GATES and kind != SPARE_FLOP:
            raise PatchError(f"patch cell {name} is {kind}, not a spare kind")
        counts[kind] += 1
        gates.append({"name": name, "kind": kind,
                      "pins": {pin: net_of(bits[0], names)
                               for pin, bits in sorted(cell["connections"].items())}})

    used = set()
    for gate in gates:
        used.update(gate["pins"].values())
    # Inputs reach the logic through an input buffer, whose output is the tap.
    stops = {}
    for name, entry in meta["stops"].items():
        if name in used or any(name == names.get(port["bits"][0]) for port in module["ports"].values()
                               if port["direction"] == "output"):
            if entry["kind"] == "register":
                tap = {"instance": flops[name], "pin": "Q"}
            elif entry["kind"] == "port":
                tap = {"port": name, "pin": "input buffer output"}
            else:
                tap = {"instance": entry["instance"], "pin": entry["pin"]}
            stops[name] = {"kind": entry["kind"], "rtl": entry.get("rtl", name), "tap": tap}
    for point in meta["points"]:
        if point["kind"] == "new":
            stops[point["point"]] = {"kind": "new", "rtl": point["point"],
                                     "tap": {"instance": f"{point['point']}$eco", "pin": "Q"}}
    points = []
    for point in meta["points"]:
        record = {"point": point["point"], "kind": point["kind"]}
        if point["kind"] == "new":
            flop = module["cells"].get(f"{point['point']}$eco")
            if flop is None:
                raise PatchError(f"new register {point['point']} lost in mapping")
            record.update({"d": net_of(flop["connections"]["D"][0], names),
                           "clock_reference": point["clock"],
                           "clock": {"instance": flops[point["clock"]], "pin": "CLK"},
                           "reset": {"instance": flops[point["clock"]], "pin": "RESET_B",
                                     "active": "low", "value": int(point["reset"])}})
        else:
            port = module["ports"][point["port"]]
            record["driver"] = net_of(port["bits"][0], names)
            if point["kind"] == "register":
                record["instance"] = flops[point["point"]]
                record["pin"] = "D"
            else:
                record["pin"] = "port"
        points.append(record)

    patch = {"module": PATCH,
             "stop_points": stops,
             "points": points,
             "gates": gates,
             "counts": dict(sorted(counts.items()))}
    json.dump(patch, open(patch_path, "w"), indent=1)
    logic = sum(count for kind, count in counts.items() if kind != SPARE_FLOP)
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"PASS: patch logic {logic} gates and {counts[SPARE_FLOP]} flops ({summary}), "
          f"{sum(entry['kind'] != 'new' for entry in stops.values())} stop points used, "
          f"{len(meta['stops'])} checked in the netlist")


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "liberty":
            write_liberty(sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 6 and sys.argv[1] == "cut":
            cut(*sys.argv[2:])
        elif len(sys.argv) == 6 and sys.argv[1] == "report":
            report(*sys.argv[2:])
        else:
            raise PatchError("usage: patch_cone.py liberty|cut|report ...")
    except (PatchError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: patch logic {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
