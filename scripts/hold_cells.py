#!/usr/bin/env python3
# =============================================================================
# hold_cells.py : hold-repair breakdown report and die cell count
# =============================================================================

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict


def shown(path):
    """A path as the project names it: from the project or its build folder."""
    absolute = os.path.abspath(path)
    for base, label in ((os.path.abspath("build"), "build"), (os.path.realpath("build"), "build"),
                        (os.path.abspath("."), "")):
        if absolute.startswith(base + os.sep):
            relative = os.path.relpath(absolute, base)
            return os.path.join(label, relative) if label else relative
    real = os.path.realpath(path)
    if real != absolute:
        return shown(real)
    return os.path.join("(outside the project)", *absolute.split(os.sep)[-2:])


def shown_text(text):
    """Free text with the project's and its build folder's paths made relative."""
    for base, label in ((os.path.realpath("build"), "build/"), (os.path.abspath("build"), "build/"),
                        (os.path.abspath("."), "")):
        text = text.replace(base + os.sep, label)
    return text

BANKS = 8
CORNERS = ("FF", "SS")
RELIEF = 15.0
REPAIR_MARGIN = 5.0

GROUPS = [
    ("bank_input", "bank inputs"),
    ("sram_input", "SRAM inputs"),
    ("bank_internal", "bank internal"),
    ("top_bank", "top paths into the banks"),
    ("top_rx", "top ports, rx"),
    ("top_ahb", "top ports, AHB"),
    ("top_test", "top ports, test"),
    ("top_other_port", "top ports, other"),
    ("egress", "egress"),
    ("top_internal", "top internal"),
    ("unloaded", "no load"),
]
LABELS = dict(GROUPS)
BANK_GROUPS = [group for group, _ in GROUPS[:3]]
TOP_GROUPS = [group for group, _ in GROUPS[3:]]


def fail(message):
    print(f"FAIL hold-cells: {message}")
    sys.exit(1)


def number(text):
    return float(text) if text != "" else None


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


# Sessions
def read_session(path, level, corner):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    chains = {}
    pins = {}
    for row in rows:
        if row["level"] != level or row["corner"] != corner:
            fail(f"{path} holds {row['level']} {row['corner']}, not {level} {corner}")
        if row["record"] == "chain":
            row["cells"] = int(row["cells"])
            row["depth"] = int(row["depth"])
            row["loads"] = int(row["loads"])
            row["slack"] = number(row["slack"])
            row["pad"] = number(row["pad"])
            chains[row["chain"]] = row
        elif row["record"] == "pin":
            pins[row["chain"]] = number(row["slack"])
        else:
            fail(f"{path}: unknown record {row['record']}")
    if not chains:
        fail(f"{path} holds no chain")
    return chains, pins


def merge(sessions):
    """Chains of one level by first cell, grouped as at FF, with both corners' figures."""
    fast, _ = sessions["FF"]
    slow, _ = sessions["SS"]
    if set(fast) != set(slow):
        fail("the FF and SS sessions found different chains")
    merged = {}
    for name, row in fast.items():
        other = slow[name]
        merged[name] = {
            "group": row["group"],
            "groups": row["groups"].split(",") if row["groups"] else [],
            "group_SS": other["group"],
            "cells": row["cells"],
            "depth": row["depth"],
            "loads": row["loads"],
            "end": row["end"],
            "bit": row["bit"],
            "pad": {"FF": row["pad"], "SS": other["pad"]},
            "slack": {"FF": row["slack"], "SS": other["slack"]},
        }
    return merged


def group_rows(chains, group):
    return [chain for chain in chains.values() if chain["group"] == group]


def cells_of(rows):
    return sum(row["cells"] for row in rows)


# Tables of one level
def pad_figures(rows, corner):
    pads = [row["pad"][corner] for row in rows if row["pad"][corner] is not None]
    if not pads:
        return "%7s %5s %5s" % ("", "", "")
    return "%7s %5.1f %5.1f" % (f"{sum(pads):,.0f}", sum(pads) / len(pads), max(pads))


def slack_figures(rows):
    slacks = [row["slack"]["FF"] for row in rows if row["slack"]["FF"] is not None]
    if not slacks:
        return "%5s %5s" % ("", "")
    return "%5.1f %5.1f" % (min(slacks), sum(slacks) / len(slacks))


def level_table(chains, groups):
    header = (f"{'group':<26} {'cells':>6} {'chains':>6} {'loads':>6}   "
              f"{'FF sum':>7} {'mean':>5} {'max':>5}   {'SS sum':>7} {'mean':>5} {'max':>5}   "
              f"{'slack':>5} {'mean':>5}")
    lines = [header, "-" * len(header)]
    totals = [0, 0, 0]
    for group in groups:
        rows = group_rows(chains, group)
        if not rows and group != "top_bank":
            continue
        loads = sum(row["loads"] for row in rows)
        totals = [totals[0] + cells_of(rows), totals[1] + len(rows), totals[2] + loads]
        lines.append(f"{LABELS[group]:<26} {cells_of(rows):>6,} {len(rows):>6,} {loads:>6,}   "
                     f"{pad_figures(rows, 'FF')}   {pad_figures(rows, 'SS')}   {slack_figures(rows)}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<26} {totals[0]:>6,} {totals[1]:>6,} {totals[2]:>6,}")
    return lines, totals[0]


def end_kind(chain):
    end = chain["end"]
    if end == "":
        return "none"
    if "/" not in end:
        return "port " + re.sub(r"\d", "N", end.split("[")[0])
    pin = end.rsplit("/", 1)[1].split("[")[0]
    if chain["slack"]["FF"] is None:
        return f"cell {pin}, untimed"
    return f"pin {pin}"


def detail_table(chains, groups):
    lines = []
    for group in groups:
        kinds = defaultdict(lambda: [0, 0])
        for row in group_rows(chains, group):
            kinds[end_kind(row)][0] += row["cells"]
            kinds[end_kind(row)][1] += 1
        for kind, (cells, count) in sorted(kinds.items(), key=lambda item: -item[1][0]):
            lines.append(f"{LABELS[group]:<26} {kind:<24} {cells:>6,} {count:>6,}")
    return lines


# Estimate
def binding_corner(chain):
    timed = [corner for corner in CORNERS if chain["slack"][corner] is not None]
    if not timed:
        return None
    return min(timed, key=lambda corner: chain["slack"][corner])


def kept_cells(chain, relief, credit_slack):
    """Cells that a chain keeps when it needs relief ps less pad at its binding corner.

    The pad left over is converted to cells at the chain's own delay per cell and
    rounded up. With credit_slack the slack above the repair's margin is also
    taken off. An untimed chain keeps every cell.
    """
    corner = binding_corner(chain)
    if corner is None:
        return chain["cells"]
    pad = chain["pad"][corner]
    if pad is None or pad <= 0:
        return chain["cells"]
    need = pad - relief
    if credit_slack:
        need -= max(0.0, chain["slack"][corner] - REPAIR_MARGIN)
    if need <= 0:
        return 0
    return min(chain["cells"], math.ceil(chain["cells"] * need / pad - 1e-9))


def given_up(chain, corner, mode):
    """Pad that a bank input chain gives up at one corner."""
    pad = chain["pad"][corner]
    if pad is None:
        return 0.0
    if mode == "top":
        return pad
    removed = RELIEF
    if mode == "sized" and chain["slack"][corner] is not None:
        removed += max(0.0, chain["slack"][corner] - REPAIR_MARGIN)
    return min(pad, removed)


def moved_to_top(bank, top, top_pins, mode):
    """Pads that the top takes on for the pad given up at the bank inputs.

    Pad given up at a bank input raises the bank view's hold requirement at
    that pin by as much. The top pads the bit once, before the fan-out, where
    its own slack at that pin, less the repair's margin, is smaller in any
    bank at either corner.
    """
    cells_by_bit = defaultdict(int)
    for corner in CORNERS:
        removed = defaultdict(float)
        for row in group_rows(bank, "bank_input"):
            removed[row["bit"]] = max(removed[row["bit"]], given_up(row, corner, mode))
        per_cell = [row["pad"][corner] / row["depth"] for row in top.values()
                    if row["pad"][corner] is not None and row["pad"][corner] > 0]
        cell_delay = sum(per_cell) / len(per_cell)
        for pin, slack in top_pins[corner].items():
            bit = re.sub(r"^u_bank\d+/", "", pin)
            short = removed[bit] - (slack - REPAIR_MARGIN) if slack is not None else 0.0
            if removed[bit] > 0 and short > 0:
                cells_by_bit[bit] = max(cells_by_bit[bit], math.ceil(short / cell_delay))
    return len(cells_by_bit), sum(cells_by_bit.values())


def estimate(bank, top, top_pins):
    """Die cells of each group in the three cases, bank groups eight times."""
    columns = ("plan", "sized", "top")
    kept = {}
    for group in BANK_GROUPS:
        rows = group_rows(bank, group)
        if group == "bank_input":
            # A bit that the top does not time keeps its pads.
            timed = {re.sub(r"^u_bank\d+/", "", pin) for pin, slack in top_pins["FF"].items() if slack is not None}
            figures = [sum(kept_cells(row, RELIEF, False) for row in rows),
                       sum(kept_cells(row, RELIEF, True) for row in rows),
                       cells_of(row for row in rows if row["bit"] not in timed)]
        else:
            figures = [cells_of(rows)] + [sum(kept_cells(row, 0.0, True) for row in rows)] * 2
        kept[group] = [BANKS * figure for figure in figures]

    # Pads into the banks go once per bit before the fan-out, the largest of the eight.
    bits = defaultdict(list)
    for row in group_rows(top, "top_bank"):
        bits[row["bit"]].append(row)
    kept["top_bank"] = [sum(max(row["cells"] for row in rows) for rows in bits.values())] + \
        [sum(max(kept_cells(row, 0.0, True) for row in rows) for rows in bits.values())] * 2

    for group in TOP_GROUPS:
        if group != "top_bank" and group_rows(top, group):
            rows = group_rows(top, group)
            kept[group] = [cells_of(rows)] + [sum(kept_cells(row, 0.0, True) for row in rows)] * 2

    moved = {column: moved_to_top(bank, top, top_pins, column) for column in columns}
    kept["moved"] = [moved[column][1] for column in columns]
    return kept, moved, len(bits)


# Report
def report(args):
    sessions = {}
    for level, paths in (("soria_bank", (args.bank_ff, args.bank_ss)), ("soria_fh", (args.top_ff, args.top_ss))):
        sessions[level] = {corner: read_session(path, level, corner) for corner, path in zip(CORNERS, paths)}
    bank = merge(sessions["soria_bank"])
    top = merge(sessions["soria_fh"])
    top_pins = {corner: sessions["soria_fh"][corner][1] for corner in CORNERS}

    out = [
        "Generated by scripts/hold_breakdown.tcl and scripts/hold_cells.py (make hold-breakdown): hold-repair cells by endpoint group",
        f"make hold-breakdown on the {args.run}",
        "",
        f"bank  {shown_text(args.bank_files)}",
        f"top   {shown_text(args.top_files)}",
        "",
        "Cells are the instances named hold*. A chain runs from a hold cell that no",
        "hold cell drives, through the hold cells behind it, to its loads. It takes",
        "the group of its worst hold path at FF, in the functional mode. The pad is",
        "the early arrival at the load less that at the chain's input on that path",
        "(cells and wires, with the 5% early derate), the largest of the chain's",
        "loads, in ps, as a sum, a mean and a maximum per chain. Slack is the least",
        "and the mean hold slack left on those paths at FF.",
        "",
    ]

    bank_lines, bank_total = level_table(bank, BANK_GROUPS)
    top_lines, top_total = level_table(top, TOP_GROUPS)
    out += ["1. soria_bank, one copy", ""] + bank_lines + [""]
    out += ["2. soria_fh with the banks as timing views", ""] + top_lines + [""]
    out += ["3. End of the worst path of each chain", "", f"{'group':<26} {'end':<24} {'cells':>6} {'chains':>6}"]
    out += detail_table(bank, BANK_GROUPS) + detail_table(top, TOP_GROUPS) + [""]

    die_cells = BANKS * bank_total + top_total
    sram_cells = BANKS * cells_of(group_rows(bank, "sram_input"))
    out += ["4. Die, eight banks and the top", "", f"{'group':<26} {'cells':>7}"]
    for group in BANK_GROUPS:
        out.append(f"{LABELS[group] + ' x 8':<26} {BANKS * cells_of(group_rows(bank, group)):>7,}")
    for group in TOP_GROUPS:
        rows = group_rows(top, group)
        if rows or group == "top_bank":
            out.append(f"{LABELS[group]:<26} {cells_of(rows):>7,}")
    out += [
        f"{'die':<26} {die_cells:>7,}",
        f"{'die without SRAM inputs':<26} {die_cells - sram_cells:>7,}",
        f"{'SRAM inputs':<26} {sram_cells:>7,}",
        "",
    ]

    kept, moved, top_bits = estimate(bank, top, top_pins)
    worst = {corner: min(slack for slack in top_pins[corner].values() if slack is not None) for corner in CORNERS}
    pin_bits = len({re.sub(r"^u_bank\d+/", "", pin) for pin in top_pins["FF"]})
    out += [
        "5. Estimated cells under the release 1.2 plan",
        "",
        "Each chain is taken at its binding corner, the one with less hold slack.",
        f"Plan: a bank input chain needs {RELIEF:.0f} ps less pad, and keeps the pad left over",
        "at the chain's own delay per cell, rounded up. Pads into the banks go once per",
        "bit before the fan-out, the largest of the eight. Other groups stay. Sized:",
        f"the plan, and every chain also gives up its slack above the repair's {REPAIR_MARGIN:.0f} ps",
        "margin, as a repair that sizes each pad to its need would. Top slack: as sized,",
        "but every bank input pad goes, and the top pads a bit once where its own hold",
        "slack at that bank pin does not cover the pad given up. Estimates only: no",
        "layout was changed.",
        "",
        f"{'group':<26} {'release 1.1':>11} {'plan':>7} {'sized':>7} {'top slack':>9}",
    ]
    totals = [0, 0, 0]
    for group, label in GROUPS + [("moved", "bank input pads at the top")]:
        if group not in kept:
            continue
        if group in BANK_GROUPS:
            now = BANKS * cells_of(group_rows(bank, group))
            label += " x 8"
        elif group == "moved":
            now = 0
        else:
            now = cells_of(group_rows(top, group))
        totals = [total + figure for total, figure in zip(totals, kept[group])]
        out.append(f"{label:<26} {now:>11,} {kept[group][0]:>7,} {kept[group][1]:>7,} {kept[group][2]:>9,}")
    out += [
        f"{'die':<26} {die_cells:>11,} {totals[0]:>7,} {totals[1]:>7,} {totals[2]:>9,}",
        f"{'target':<26} {'':>11} {args.limit:>7,} {args.limit:>7,} {args.limit:>9,}",
        "",
        f"The top's worst hold slack at the {pin_bits} bank input bits, over the eight banks,",
        f"is {worst['FF']:.1f} ps at FF and {worst['SS']:.1f} ps at SS. The pad given up exceeds it less",
        f"the margin at {moved['plan'][0]} bits in the plan, {moved['sized'][0]} sized and {moved['top'][0]} with every bank input pad gone.",
        f"The top has chains into the banks at {top_bits} bits.",
        "",
        "6. Notes",
        "",
    ]
    for level, chains in (("soria_bank", bank), ("soria_fh", top)):
        mixed = defaultdict(list)
        for row in chains.values():
            if len(row["groups"]) > 1:
                mixed[" and ".join(LABELS[group] for group in row["groups"])].append(row)
        untimed = [row for row in chains.values() if row["slack"]["FF"] is None]
        moved_groups = sum(1 for row in chains.values() if row["group"] != row["group_SS"])
        out.append(f"{level}: {plural(len(untimed), 'chain')} ({plural(cells_of(untimed), 'cell')}) untimed in the functional mode, "
                   f"{plural(moved_groups, 'chain')} grouped otherwise at SS, "
                   f"{plural(sum(len(rows) for rows in mixed.values()), 'chain')} with loads in more than one group.")
        for groups, rows in sorted(mixed.items()):
            out.append(f"{level}: {plural(len(rows), 'chain')} ({plural(cells_of(rows), 'cell')}) feed {groups}.")

    with open(args.out, "w") as file:
        file.write("\n".join(line.rstrip() for line in out) + "\n")
    print(f"hold-breakdown: bank {bank_total:,}, top {top_total:,}, die {die_cells:,} "
          f"(SRAM inputs {sram_cells:,}); estimate {totals[0]:,} (plan), {totals[1]:,} (sized), "
          f"{totals[2]:,} (top slack); {args.out}")


# Count on the die
def def_hold_cells(path):
    count = 0
    inside = False
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return count
                elif inside and re.match(r"\s*-\s+hold", line):
                    count += 1
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"{path} has no COMPONENTS section")


def check(args):
    bank_cells = def_hold_cells(args.bank_def)
    top_cells = def_hold_cells(args.top_def)
    chains, _ = read_session(args.bank_chains, "soria_bank", "FF")
    if cells_of(chains.values()) != bank_cells:
        fail(f"{args.bank_chains} is not of {args.bank_def}: "
             f"{cells_of(chains.values())} hold cells against {bank_cells}")
    sram_cells = BANKS * sum(row["cells"] for row in chains.values() if row["group"] == "sram_input")
    die_cells = BANKS * bank_cells + top_cells
    print(f"{'soria_bank, one copy':<26} {bank_cells:>7,}  {shown(args.bank_def)}")
    print(f"{'soria_fh':<26} {top_cells:>7,}  {shown(args.top_def)}")
    print(f"{'die, 8 banks and the top':<26} {die_cells:>7,}")
    print(f"{'SRAM inputs':<26} {sram_cells:>7,}  {shown(args.bank_chains)}")
    print(f"{'die without SRAM inputs':<26} {die_cells - sram_cells:>7,}")
    if die_cells > args.limit:
        fail(f"{die_cells:,} hold-repair cells on the die, limit {args.limit:,}")
    print(f"PASS hold-cells: {die_cells:,} hold-repair cells on the die, limit {args.limit:,}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    breakdown = commands.add_parser("report")
    for option in ("--bank-ff", "--bank-ss", "--top-ff", "--top-ss", "--bank-files", "--top-files", "--run", "--out"):
        breakdown.add_argument(option, required=True)
    breakdown.add_argument("--limit", type=int, required=True)

    count = commands.add_parser("check")
    for option in ("--bank-def", "--top-def", "--bank-chains"):
        count.add_argument(option, required=True)
    count.add_argument("--limit", type=int, required=True)

    args = parser.parse_args()
    if args.command == "report":
        report(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
