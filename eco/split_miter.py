#!/usr/bin/env python3
# ============================================================================
# split_miter.py
# Miter outputs split into two AIGER files, in pairs
# ============================================================================

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: split_miter.py MITER_AIG OUT_DIR")
    aig_path, out_dir = sys.argv[1:]

    with open(aig_path, "rb") as handle:
        data = handle.read()
    header_end = data.index(b"\n")
    fields = data[:header_end].split()
    if fields[0] != b"aig" or len(fields) != 6:
        sys.exit(f"split_miter: {aig_path} has no binary AIGER header")
    maxvar, inputs, latches, outputs, ands = (int(field) for field in fields[1:])
    if latches != 0:
        sys.exit(f"split_miter: {aig_path} holds {latches} latches, expected none")
    position = header_end + 1
    literals = []
    for _ in range(outputs):
        line_end = data.index(b"\n", position)
        literals.append(data[position:line_end])
        position = line_end + 1

    # AND gates, two variable-length deltas each
    body_start = position
    for _ in range(2 * ands):
        while data[position] & 0x80:
            position += 1
        position += 1
    body = data[body_start:position]

    # Symbol table, which names constant outputs too. Every AIGER input must
    # be a miter input, shared by both sides.
    input_names = []
    gold = {}
    gate = {}
    trigger = None
    for line in data[position:].decode().split("\n"):
        if line == "c":
            break
        if not line:
            continue
        symbol, name = line.split(" ", 1)
        kind, index = symbol[0], int(symbol[1:])
        if kind == "i":
            input_names.append(name)
        elif kind != "o":
            sys.exit(f"split_miter: unexpected symbol {symbol}")
        elif name.startswith("gold_"):
            gold[name[len("gold_"):]] = index
        elif name.startswith("gate_"):
            gate[name[len("gate_"):]] = index
        elif name == "trigger":
            trigger = index
        else:
            sys.exit(f"split_miter: output {name} belongs to neither side")
    if len(input_names) != inputs or not all(name.startswith("in_") for name in input_names):
        sys.exit("split_miter: the AIGER inputs are not exactly the miter inputs")
    if len(gold) + len(gate) + (trigger is not None) != outputs:
        sys.exit("split_miter: the symbol table does not name every output")
    if set(gold) != set(gate):
        sys.exit("split_miter: the two sides have different outputs")
    if trigger is None:
        sys.exit("split_miter: the miter has no trigger output")
    names = sorted(gold)

    # The trigger, which covers every pair, is compared as well, against 0,
    # as a check on the split
    for side, index_of, last in (("rtl", gold, literals[trigger]), ("netlist", gate, b"0")):
        with open(f"{out_dir}/{side}.aig", "wb") as out:
            out.write(f"aig {maxvar} {inputs} 0 {len(names) + 1} {ands}\n".encode())
            for name in names:
                out.write(literals[index_of[name]] + b"\n")
            out.write(last + b"\n")
            out.write(body)
    with open(f"{out_dir}/points.txt", "w") as out:
        for name in names:
            out.write(name + "\n")
        out.write("trigger\n")


if __name__ == "__main__":
    main()
