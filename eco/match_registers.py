#!/usr/bin/env python3
# ============================================================================
# match_registers.py
# Netlist flops and clock gates paired with RTL state
# ============================================================================

import json
import re
import sys

FLOP_TYPES = {
    "$_DFF_P_", "$_DFF_N_",
    "$_DFF_PN0_", "$_DFF_PP0_", "$_DFF_NN0_", "$_DFF_NP0_",
    "$_DFF_PN1_", "$_DFF_PP1_", "$_DFF_NN1_", "$_DFF_NP1_",
}


def tcl_word(text):
    return "{" + text + "}"


def bit_labels(netname, net):
    bits = net["bits"]
    width = len(bits)
    offset = net.get("offset", 0)
    upto = net.get("upto", 0)
    for position, bit in enumerate(bits):
        if width == 1:
            yield bit, netname
            yield bit, f"{netname}[{offset}]"
        else:
            index = offset + width - 1 - position if upto else offset + position
            yield bit, f"{netname}[{index}]"


def read_points(path, suffix):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            name = line.split("/", 1)[1]
            if not name.endswith(suffix):
                sys.exit(f"match_registers: point {name} does not end with {suffix}")
            names.append(name)
    return names


def read_register_map(path):
    entries = []
    if path in ("", "-"):
        return entries
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"match_registers: {path}:{number}: expected two fields")
            entries.append((fields[0].lstrip("\\"), fields[1].lstrip("\\")))
    return entries


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: match_registers.py RTL_JSON NETLIST_FLOPS NETLIST_LATCHES REGISTER_MAP OUT_DIR")
    rtl_json, flop_list, latch_list, map_path, out_dir = sys.argv[1:]

    # RTL state
    with open(rtl_json) as handle:
        module = json.load(handle)["modules"]["clew_dms"]
    flop_by_bit = {}
    rtl_latches = []
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            flop_by_bit[cell["connections"]["Q"][0]] = name
        elif cell["type"] == "equivalence_latch":
            rtl_latches.append(name)
    flop_by_label = {}
    labels_of_flop = {name: [] for name in flop_by_bit.values()}
    for netname, net in module["netnames"].items():
        if netname.startswith("$"):
            continue
        for bit, label in bit_labels(netname, net):
            flop = flop_by_bit.get(bit)
            if flop is not None:
                flop_by_label[label] = flop
                labels_of_flop[flop].append(label)
    inverted = {name for name, cell in module["cells"].items()
                if cell["type"] in FLOP_TYPES and cell["type"].endswith("1_")}

    # Netlist state
    netlist_flops = [name[:-len(".point")] for name in read_points(flop_list, ".point")]
    netlist_latches = read_points(latch_list, ".latch")
    register_map = read_register_map(map_path)

    # Pairing, map entries first
    problems = []
    label_of_instance = {}
    known_instances = set(netlist_flops)
    for instance, label in register_map:
        if instance not in known_instances:
            problems.append(f"register map names no netlist flop: {instance}")
        elif label not in flop_by_label:
            problems.append(f"register map names no RTL register bit: {label}")
        elif instance in label_of_instance:
            problems.append(f"register map names {instance} twice")
        else:
            label_of_instance[instance] = label
    for instance in netlist_flops:
        if instance not in label_of_instance and not instance.startswith("$"):
            label_of_instance[instance] = instance.split("$", 1)[0]

    matched = {}
    unmatched_netlist = []
    for instance in netlist_flops:
        flop = flop_by_label.get(label_of_instance.get(instance))
        if flop is None:
            unmatched_netlist.append(instance)
        elif flop in matched:
            problems.append(f"netlist flops {matched[flop][0]} and {instance} "
                            f"both match RTL register bit {label_of_instance[instance]}")
            unmatched_netlist.append(instance)
        else:
            matched[flop] = (instance, label_of_instance[instance])
    unmatched_rtl = sorted(flop for flop in labels_of_flop if flop not in matched)

    rtl_latch_set = set(rtl_latches)
    netlist_latch_set = set(netlist_latches)
    unmatched_rtl_latches = sorted(rtl_latch_set - netlist_latch_set)
    unmatched_netlist_latches = sorted(netlist_latch_set - rtl_latch_set)

    # Renames, with a prefix that keeps them apart from wire names
    with open(f"{out_dir}/rename_rtl.tcl", "w") as rtl_out, \
            open(f"{out_dir}/rename_netlist.tcl", "w") as netlist_out:
        for flop, (instance, label) in sorted(matched.items(), key=lambda item: item[1][1]):
            rtl_out.write(f"yosys rename {tcl_word(flop)} {tcl_word('flop:' + label)}\n")
            netlist_out.write(f"yosys rename {tcl_word(instance + '.point')} {tcl_word('flop:' + label)}\n")
        for number, flop in enumerate(unmatched_rtl):
            rtl_out.write(f"yosys rename {tcl_word(flop)} {tcl_word(f'unmatched_rtl_{number}')}\n")
        for number, instance in enumerate(unmatched_netlist):
            netlist_out.write(f"yosys rename {tcl_word(instance + '.point')} "
                              f"{tcl_word(f'unmatched_netlist_{number}')}\n")
        for number, latch in enumerate(unmatched_rtl_latches):
            rtl_out.write(f"yosys rename {tcl_word(latch)} {tcl_word(f'unmatched_rtl_gate_{number}')}\n")
        for number, latch in enumerate(unmatched_netlist_latches):
            netlist_out.write(f"yosys rename {tcl_word(latch)} "
                              f"{tcl_word(f'unmatched_netlist_gate_{number}')}\n")

    # Summary for the report
    def best_label(flop):
        scope = re.match(r"\$flatten\\(.*\.)\$", flop)
        scope = scope.group(1) if scope else ""
        labels = labels_of_flop[flop]
        if not labels:
            return flop
        return min(labels, key=lambda label: (not label.startswith(scope), len(label), label))

    with open(f"{out_dir}/matching.tcl", "w") as out:
        out.write(f"set match(rtl_flops)        {len(labels_of_flop)}\n")
        out.write(f"set match(netlist_flops)    {len(netlist_flops)}\n")
        out.write(f"set match(matched_flops)    {len(matched)}\n")
        out.write(f"set match(mapped_flops)     {len(register_map)}\n")
        out.write(f"set match(inverted_flops)   {len(inverted & set(matched))}\n")
        out.write(f"set match(rtl_latches)      {len(rtl_latches)}\n")
        out.write(f"set match(netlist_latches)  {len(netlist_latches)}\n")
        out.write(f"set match(matched_latches)  {len(rtl_latch_set & netlist_latch_set)}\n")
        out.write("set match(problems) {}\n")
        for problem in problems:
            out.write(f"lappend match(problems) {tcl_word(problem)}\n")
        out.write("set match(unmatched_rtl) {}\n")
        for number, flop in enumerate(unmatched_rtl):
            out.write(f"lappend match(unmatched_rtl) unmatched_rtl_{number} {tcl_word(best_label(flop))}\n")
        for number, latch in enumerate(unmatched_rtl_latches):
            out.write(f"lappend match(unmatched_rtl) unmatched_rtl_gate_{number} {tcl_word(latch)}\n")
        out.write("set match(unmatched_netlist) {}\n")
        for number, instance in enumerate(unmatched_netlist):
            out.write(f"lappend match(unmatched_netlist) unmatched_netlist_{number} {tcl_word(instance)}\n")
        for number, latch in enumerate(unmatched_netlist_latches):
            out.write(f"lappend match(unmatched_netlist) unmatched_netlist_gate_{number} {tcl_word(latch)}\n")


if __name__ == "__main__":
    main()
