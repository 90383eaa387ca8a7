#!/usr/bin/env python3
# =============================================================================
# clock_power.py : power of a level's clock network from sign-off's table
# =============================================================================

import argparse
import re
import sys

OUTPUTS = {"Y", "GCLK"}


def clock_cells(def_path):
    """Instances that drive a net marked USE CLOCK, by output pin."""
    cells = {}
    in_nets = False
    statement = []
    with open(def_path) as file:
        for line in file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            head = text.split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if pin in OUTPUTS and inst != "PIN":
                    cells[inst.replace("\\", "")] = pin
    if not in_nets:
        sys.exit(f"clock_power: no NETS section in {def_path}")
    return cells


def gates(def_path):
    """Clock gates, whose output nets the flow may leave marked as signals."""
    found = {}
    with open(def_path) as file:
        in_components = False
        for line in file:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(ICG\S+)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = "GCLK"
    return found


def instance_power(tsv_path):
    power = {}
    with open(tsv_path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"clock_power: unexpected header in {tsv_path}: {header}")
        total = header.index("total_w")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"clock_power: unreadable line {number} in {tsv_path}")
            try:
                power[fields[0].replace("\\", "")] = (fields[1], float(fields[total]))
            except ValueError:
                sys.exit(f"clock_power: unreadable power on line {number} in {tsv_path}")
    return power


def kind(cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV", "CKINV")):
        return "buffers and inverters"
    if cell.startswith("HB"):
        return "delay cells"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--instances", required=True, help="sign-off power run's instances.tsv")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, help="limit in mW; none only reports")
    args = parser.parse_args()

    cells = clock_cells(args.def_path)
    cells.update(gates(args.def_path))
    power = instance_power(args.instances)
    if not cells:
        sys.exit(f"clock_power: no clock net driver in {args.def_path}")
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"clock_power: {len(missing)} clock cells have no power in {args.instances}, such as {missing[0]}")

    groups = {}
    for name in cells:
        cell, watts = power[name]
        count, sum_w = groups.get(kind(cell), (0, 0.0))
        groups[kind(cell)] = (count + 1, sum_w + watts)
    total_mw = sum(sum_w for _, sum_w in groups.values()) * 1e3

    for group in sorted(groups):
        count, sum_w = groups[group]
        print(f"{args.level:10s} {group:24s} {count:6d} cells {sum_w * 1e3:8.2f} mW")
    figure = f"{args.level} clock network {total_mw:.2f} mW in {len(cells)} cells"
    if args.limit is None:
        print(f"INFO  {figure}")
    elif total_mw <= args.limit:
        print(f"PASS  {figure}, limit {args.limit:.2f} mW")
    else:
        print(f"FAIL  {figure}, limit {args.limit:.2f} mW")
        sys.exit(1)


if __name__ == "__main__":
    main()
