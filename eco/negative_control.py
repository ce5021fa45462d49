#!/usr/bin/env python3
# ============================================================================
# negative_control.py
# Netlist copies with one planted change
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Pin pairs whose swap changes the function of the cell
SWAPS = {
    "sg13g2_o21ai_1": ("A1", "B1"),
    "sg13g2_a21oi_1": ("A1", "B1"),
    "sg13g2_nand2b_1": ("A_N", "B"),
    "sg13g2_nor2b_1": ("A", "B_N"),
    "sg13g2_mux2_1": ("A0", "S"),
    "sg13g2_a22oi_1": ("A1", "B1"),
}
OUTPUTS = {"Y", "X", "Q", "GCLK", "L_HI", "L_LO"}


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        yield match, match.group(1), match.group(2).strip(), pins


def with_pins(text, match, cell, name, pins):
    body = ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})"
                          for pin, net in pins.items())
    escaped = name + " " if name.startswith("\\") else name
    return text[:match.start()] + f" {cell} {escaped} ({body});\n" + text[match.end():]


def swap(text, scope):
    for match, cell, name, pins in instances(text):
        if cell not in SWAPS:
            continue
        first, second = SWAPS[cell]
        if first not in pins or second not in pins or pins[first] == pins[second]:
            continue
        if scope not in name and not any(scope in pins[pin] for pin in (first, second)):
            continue
        pins[first], pins[second] = pins[second], pins[first]
        print(f"swapped {first} and {second} of {cell} {name}: "
              f"{first} now {pins[first]}, {second} now {pins[second]}")
        return with_pins(text, match, cell, name, pins)

    # Without such a gate, the first inputs of two gates of the scope trade
    # places
    chosen = []
    for match, cell, name, pins in instances(text):
        if not cell.startswith("sg13g2_") or "sdf" in cell or "slgcp" in cell:
            continue
        inputs = [pin for pin in pins if pin not in OUTPUTS and (scope in name or scope in pins[pin])]
        if not inputs or list(pins.values()).count(pins[inputs[0]]) > 1:
            continue
        if chosen and chosen[0][3][chosen[0][4]] == pins[inputs[0]]:
            continue
        chosen.append((match, cell, name, pins, inputs[0]))
        if len(chosen) == 2:
            break
    if len(chosen) < 2:
        sys.exit(f"negative_control: no two gates of {scope} to swap inputs between")
    (first_match, first_cell, first_name, first_pins, first_pin), \
        (second_match, second_cell, second_name, second_pins, second_pin) = chosen
    first_net, second_net = first_pins[first_pin], second_pins[second_pin]
    first_pins[first_pin], second_pins[second_pin] = second_net, first_net
    print(f"swapped {first_pin} of {first_cell} {first_name} ({first_net}) with "
          f"{second_pin} of {second_cell} {second_name} ({second_net})")
    text = with_pins(text, second_match, second_cell, second_name, second_pins)
    return with_pins(text, first_match, first_cell, first_name, first_pins)


def clock(text, scope, target_gate):
    gates = {name: pins["GCLK"] for match, cell, name, pins in instances(text) if cell == "sg13g2_slgcp_1"}
    target = gates.get("\\" + target_gate) or gates.get(target_gate)
    if target is None:
        sys.exit(f"negative_control: no clock gate {target_gate}")
    for match, cell, name, pins in instances(text):
        if cell == "sg13g2_sdfrbpq_1" and name.lstrip("\\").startswith(scope):
            print(f"moved CLK of {name} from {pins['CLK']} to {target}, the output of {target_gate}")
            pins["CLK"] = target
            return with_pins(text, match, cell, name, pins)
    sys.exit(f"negative_control: no flop under {scope}")


def spare(text):
    end = text.rindex("endmodule")
    addition = (" wire spare_test_low;\n"
                " wire spare_test_open;\n"
                " sg13g2_tielo spare_test_tie (.L_LO(spare_test_low));\n"
                " sg13g2_sdfrbpq_1 spare_test_sdfrbpq (.Q(spare_test_open),\n"
                "    .CLK(spare_test_low),\n"
                "    .RESET_B(spare_test_low),\n"
                "    .SCD(spare_test_low),\n"
                "    .D(spare_test_low),\n"
                "    .SCE(spare_test_low));\n")
    print("added spare_test_sdfrbpq with every input on a tie-low cell and Q open")
    return text[:end] + addition + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Plant one change in a copy of a netlist.")
    parser.add_argument("change", choices=["swap", "clock", "spare"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--scope", default="u_direction.",
                        help="part of a gate or net name (swap), or flop instance prefix (clock)")
    parser.add_argument("--target-gate", default="u_stream_output.u_write_gate.u_cell",
                        help="clock gate whose output takes over the flop clock")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.change == "swap":
        text = swap(text, arguments.scope)
    elif arguments.change == "clock":
        text = clock(text, arguments.scope, arguments.target_gate)
    else:
        text = spare(text)
    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
