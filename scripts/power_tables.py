#!/usr/bin/env python3
# ============================================================================
# power_tables.py
# Power breakdown tables of one or more runs
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LOADS = ("load", "idle", "paced")
LOAD_NAMES = {"load": "full", "idle": "idle", "paced": "paced"}
GROUPS = ("clock buffers", "clock gates", "clock nets", "registers", "logic",
          "buffers and delay cells")
LEVELS = ("trunk, no gate", "behind one gate", "behind two gates")
TRUNK_PARTS = (
    ("delay", "latency-balancing chains (``delaybuf_*``)"),
    ("root", "root tree to the gates and the ungated flops, channel-mouth buffers and dummy loads"),
    ("sram", "SRAM clock chains (``sram_clock_*``) with their head buffers"),
)
SRAM_WRAPPERS = ("u_raw0", "u_raw1", "u_raw2", "u_raw3", "u_green0", "u_green1",
                 "u_cdiff0", "u_cdiff1")
REPAIR_BUFFERS = ("place", "wire", "input", "output", "fanout", "max_cap",
                  "load_slew", "rebuffer", "read_drive", "reset_buffer",
                  "scan_in_buffer", "scan_out_buffer")
UNIT_MERGES = {
    "SRAM wrappers (eight)": SRAM_WRAPPERS,
    "repair and port buffers": REPAIR_BUFFERS,
    "hold buffers": ("hold",),
    "channel repeaters": ("channel_data_east", "channel_data_west"),
    "``u_bist_port``, ``u_bist_clock_gate``": ("u_bist_port", "u_bist_clock_gate"),
}
UNIT_SKIP = ("ANTENNA", "FILLER")


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading one run
# ----------------------------------------------------------------------------

def read_tsv(path):
    if not path.is_file():
        raise BreakdownError(f"missing {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def section(text, header, path):
    start = text.find(header)
    if start < 0:
        raise BreakdownError(f"no section '{header.split()[0]} ...' in {path}")
    body = text[start + len(header):].lstrip("\n")
    return body.split("\n\n", 1)[0].splitlines()


def trunk_part(name):
    if name.startswith("delaybuf"):
        return "delay"
    if name.startswith("sram_clock"):
        return "sram"
    return "root"


def read_load(own_dir, load):
    breakdown = own_dir / "power_breakdown"
    log_path = breakdown / f"{load}.log"
    if not log_path.is_file():
        raise BreakdownError(f"missing {log_path}")
    text = log_path.read_text()
    if f"PASS: {load} " not in text:
        raise BreakdownError(f"{log_path} holds no passing breakdown")

    groups = {}
    for row in read_tsv(breakdown / load / "groups.tsv"):
        groups[row["group"]] = float(row["total_mw"])
    for name in GROUPS + ("SRAM",):
        if name not in groups:
            raise BreakdownError(f"group '{name}' missing in {breakdown / load}")

    levels = {}
    for line in section(text, "clock tree                total_mw", log_path):
        match = re.fullmatch(r"(.+?)\s+([-0-9.]+)", line.strip())
        if not match:
            raise BreakdownError(f"unparsed line in {log_path}: {line}")
        levels[match.group(1)] = float(match.group(2))
    if set(levels) != set(LEVELS):
        raise BreakdownError(f"clock-tree levels in {log_path}: {sorted(levels)}")

    trunk = {part: [0, 0.0] for part, _ in TRUNK_PARTS}
    for line in section(text, "clock trunk                      cells  total_mw", log_path):
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+([-0-9.]+)", line.strip())
        if not match:
            raise BreakdownError(f"unparsed line in {log_path}: {line}")
        part = trunk[trunk_part(match.group(1))]
        part[0] += int(match.group(2))
        part[1] += float(match.group(3))

    units = {}
    for row in read_tsv(breakdown / load / "units.tsv"):
        if row["unit"] in UNIT_SKIP:
            continue
        units[row["unit"]] = [float(row[key]) for key in
                              ("clock_mw", "registers_mw", "logic_mw", "cells_mw")]

    totals = {}
    for key in ("total", "SRAM"):
        match = re.search(rf"^  {key}\s+([-0-9.]+) mW, sign-off \S+ ([-0-9.]+) mW", text, re.M)
        if not match:
            raise BreakdownError(f"no '{key}' comparison line in {log_path}")
        totals[key] = (float(match.group(1)), float(match.group(2)))

    report_path = own_dir / f"power_{load}" / "report.json"
    if not report_path.is_file():
        raise BreakdownError(f"missing {report_path}")
    figures = json.loads(report_path.read_text())["figures"]

    return {
        "groups": groups,
        "cells": sum(groups[name] for name in GROUPS),
        "clock": sum(levels.values()),
        "levels": levels,
        "trunk": trunk,
        "units": merge_units(units),
        "breakdown_total": totals["total"][0],
        "signoff_total": figures["power_mw"],
        "signoff_sram": figures["macro_power_mw"],
    }


def merge_units(units):
    merged = {}
    taken = set()
    for label, members in UNIT_MERGES.items():
        rows = [units[name] for name in members if name in units]
        taken.update(members)
        if rows:
            merged[label] = [sum(column) for column in zip(*rows)]
    for name, row in units.items():
        if name not in taken:
            merged[name] = row
    return merged


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def titled(number, title):
    heading = f"{number}. {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def by_load_columns(runs, label):
    return [f"{run} {LOAD_NAMES[load]}" for run in runs for load in LOADS] if len(runs) > 1 \
        else [label] + [LOAD_NAMES[load] for load in LOADS]


def write(runs, data, name, description):
    out = []
    single = len(runs) == 1
    names = ", ".join(runs)
    out.append(".. " + "=" * 76)
    out.append(f".. {name}")
    out.append(f".. {description}")
    out.append(".. " + "=" * 76)
    out.append(".. Generated by scripts/power_tables.py from the own checks' power runs")
    out.append(f".. and breakdowns of {names}; not edited by hand.")
    out.append("")
    heading = f"Power by group and unit: {names}"
    out += ["=" * len(heading), heading, "=" * len(heading), ""]

    out.append(titled(1, "Power at three loads"))
    out.append("The sign-off power check at the typical corner gave the figures below for")
    out.append("each load, in mW.\n")
    rows = []
    for load in LOADS:
        for index, run in enumerate(runs):
            figures = data[run][load]
            cells = figures["signoff_total"] - figures["signoff_sram"]
            full_cells = data[run]["load"]["signoff_total"] - data[run]["load"]["signoff_sram"]
            rows.append([LOAD_NAMES[load] if index == 0 else "", run, mw(figures["signoff_total"]),
                         mw(figures["signoff_sram"]), mw(cells), share(figures["clock"], figures["cells"]),
                         share(cells, full_cells)])
    out.append(table(["load", "run", "total", "SRAM", "cells", "clock tree, of the cells",
                      "cells, of full load"], rows))
    out.append("")

    out.append("The breakdown's totals against the sign-off power check are listed below.\n")
    rows = []
    for load in LOADS:
        for index, run in enumerate(runs):
            figures = data[run][load]
            rows.append([LOAD_NAMES[load] if index == 0 else "", run, mw(figures["breakdown_total"]),
                         mw(figures["signoff_total"]),
                         f"{100.0 * (figures['breakdown_total'] - figures['signoff_total']) / figures['signoff_total']:+.3f}%"])
    out.append(table(["load", "run", "breakdown mW", "sign-off mW", "difference"], rows))
    out.append("")

    out.append(titled(2, "Power by group"))
    out.append("The standard-cell power by group is listed below in mW.\n")
    header = by_load_columns(runs, "group")
    if not single:
        header = ["group"] + header
    rows = []
    for group in GROUPS:
        rows.append([group] + [mw(data[run][load]["groups"][group]) for run in runs for load in LOADS])
    rows.append(["standard cells"] + [mw(data[run][load]["cells"]) for run in runs for load in LOADS])
    rows.append(["SRAM"] + [mw(data[run][load]["groups"]["SRAM"]) for run in runs for load in LOADS])
    out.append(table(header, rows))
    out.append("")

    out.append(titled(3, "Clock tree"))
    out.append("The clock-tree power is listed below by the number of gates on the way")
    out.append("from ``clk``, in mW. A gate is counted with the tree behind it.\n")
    header = by_load_columns(runs, "level")
    if not single:
        header = ["level"] + header
    rows = [[level] + [mw(data[run][load]["levels"][level]) for run in runs for load in LOADS]
            for level in LEVELS]
    rows.append(["clock tree"] + [mw(data[run][load]["clock"]) for run in runs for load in LOADS])
    out.append(table(header, rows))
    out.append("")

    out.append("The cells of the trunk, ahead of every gate, are listed below by part, with")
    out.append("their power at full load.\n")
    header = ["part of the trunk"] + [label for run in runs for label in (f"{run} cells", f"{run} mW")]
    rows = []
    for part, label in TRUNK_PARTS:
        row = [label]
        for run in runs:
            cells, power = data[run]["load"]["trunk"][part]
            row += [f"{cells:,}", mw(power)]
        rows.append(row)
    row = ["trunk"]
    for run in runs:
        trunk = data[run]["load"]["trunk"]
        row += [f"{sum(part[0] for part in trunk.values()):,}", mw(sum(part[1] for part in trunk.values()))]
    rows.append(row)
    out.append(table(header, rows))
    out.append("")

    out.append(titled(4, "Power by unit"))
    out.append("The standard-cell power by unit is listed below in mW, at full load by")
    out.append("group and at the paced load in all. A unit's clock column holds its gates")
    out.append("and the tree behind them. Rows are in the order of the first run's full-load")
    out.append("power.\n")
    first = runs[0]
    order = sorted(data[first]["load"]["units"], key=lambda unit: -data[first]["load"]["units"][unit][3])
    for run in runs[1:]:
        order += [unit for unit in data[run]["load"]["units"] if unit not in order]
    header = ["unit"]
    for run in runs:
        prefix = f"{run} " if not single else ""
        header += [f"{prefix}clock", f"{prefix}regs", f"{prefix}logic", f"{prefix}full", f"{prefix}paced"]
    rows = []
    for unit in order:
        row = [f"``{unit}``" if unit.startswith(("u_", "g_")) else unit]
        for run in runs:
            full = data[run]["load"]["units"].get(unit, [0.0] * 4)
            paced = data[run]["paced"]["units"].get(unit, [0.0] * 4)
            row += [mw(full[0]), mw(full[1]), mw(full[2]), mw(full[3]), mw(paced[3])]
        rows.append(row)
    total = ["standard cells"]
    for run in runs:
        total += ["", "", "", mw(data[run]["load"]["cells"]), mw(data[run]["paced"]["cells"])]
    rows.append(total)
    out.append(table(header, rows))
    out.append("")

    out.append(titled(5, "Paced-to-full ratio"))
    out.append("The paced-to-full ratio is split below into the parts of the standard-cell")
    out.append("power, each with its share of the ratio in points.\n")
    header = ["part"]
    for run in runs:
        prefix = f"{run} " if not single else ""
        header += [f"{prefix}full", f"{prefix}paced", f"{prefix}of full", f"{prefix}points"]
    parts = (
        ("clock trunk", lambda f: f["levels"]["trunk, no gate"]),
        ("clock tree behind gates", lambda f: f["clock"] - f["levels"]["trunk, no gate"]),
        ("registers", lambda f: f["groups"]["registers"]),
        ("logic and buffers", lambda f: f["groups"]["logic"] + f["groups"]["buffers and delay cells"]),
        ("standard cells", lambda f: f["cells"]),
    )
    rows = []
    for label, value in parts:
        row = [label]
        for run in runs:
            full = value(data[run]["load"])
            paced = value(data[run]["paced"])
            row += [mw(full), mw(paced), share(paced, full),
                    f"{100.0 * paced / data[run]['load']['cells']:.1f}"]
        rows.append(row)
    out.append(table(header, rows))
    out.append("")
    return "\n".join(out)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power breakdown tables of one or more runs")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--description", default="Power by group and unit")
    parser.add_argument("runs", nargs="+", metavar="RUN=OWN_CHECKS_DIR")
    args = parser.parse_args()

    runs = []
    data = {}
    try:
        for item in args.runs:
            run, _, folder = item.partition("=")
            if not run or not folder:
                raise BreakdownError(f"argument '{item}' is not RUN=OWN_CHECKS_DIR")
            runs.append(run)
            data[run] = {load: read_load(Path(folder), load) for load in LOADS}
    except BreakdownError as error:
        print(f"FAIL: power tables: {error}", file=sys.stderr)
        return 1

    args.out.write_text(write(runs, data, args.out.name, args.description))
    print(f"PASS: power tables of {', '.join(runs)} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
