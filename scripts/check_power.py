#!/usr/bin/env python3
# =============================================================================
# check_power.py : workload power of the die and SRAM load in IR
# =============================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_power import clock_cells, gates  # noqa: E402
from power_breakdown import (PowerError, fail, macro_libraries, pin_activity, read_activity,  # noqa: E402
                             read_instances, read_report)

# Figures of two runs must agree to this, in mW
TOLERANCE_MW = 0.001

# Windows must agree to this, in ns
TOLERANCE_NS = 0.05

QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


# Inputs
def read_allowance(path, seen=None):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    seen = seen or set()
    if path in seen:
        fail(f"{path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as file:
            config = tomllib.load(file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")
    allowance = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        allowance.update(read_allowance(include, seen))
    for name, value in config.get("power", {}).get("macro_mw", {}).items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: power.macro_mw.{name} is not a number")
        allowance[name] = float(value)
    return allowance


def read_ir_power(run):
    """Power of each instance (mW) as the IR step gave it to the solver, by net."""
    paths = sorted(glob.glob(os.path.join(run, "ir", "*.tcl")))
    if not paths:
        fail(f"{run}/ir holds no IR script")
    nets = {}
    for path in paths:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file if line.startswith("set ::so::watts ")]
        if len(lines) != 1:
            fail(f"{path} does not set ::so::watts once")
        line = lines[0]
        if not line.startswith("set ::so::watts [list ") or not line.endswith("]"):
            fail(f"cannot read the power list of {path}")
        body = line[len("set ::so::watts [list "):-1]
        if QUOTED.sub("", body).strip():
            fail(f"cannot read the power list of {path}")
        words = [re.sub(r"\\(.)", r"\1", word) for word in QUOTED.findall(body)]
        if not words or len(words) % 2:
            fail(f"cannot read the power list of {path}")
        watts = {}
        for name, value in zip(words[0::2], words[1::2]):
            try:
                watts[name] = float(value) * 1e3
            except ValueError:
                fail(f"cannot read the power of {name} in {path}")
        nets[os.path.splitext(os.path.basename(path))[0]] = watts
    return nets


def read_window(path):
    """power.from_ns and power.to_ns of a sign-off configuration."""
    try:
        with open(path, "rb") as file:
            power = tomllib.load(file).get("power", {})
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")
    window = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: power.{key} is not a time")
        window.append(float(value))
    return tuple(window)


def read_edges(path):
    """Window and each SRAM wrapper's clock edges and accesses in the workload's simulation."""
    window_line = re.compile(r"^POWER_WINDOW (\w+) (-?\d+(?:\.\d+)?)$")
    count_line = re.compile(r"^SRAM_EDGES (\S+) edges (\d+) accesses (\d+) unknown (\d+)$")
    window = {}
    counts = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                line = line.rstrip("\n")
                match = window_line.match(line)
                if match:
                    window[match.group(1)] = float(match.group(2))
                    continue
                match = count_line.match(line)
                if not match:
                    fail(f"cannot read {path} line {number}")
                scope = match.group(1)
                if scope in counts:
                    fail(f"{path} line {number}: a second count for {scope}")
                counts[scope] = tuple(int(match.group(index)) for index in (2, 3, 4))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for key in ("from_ns", "to_ns"):
        if key not in window:
            fail(f"{path} holds no window {key}")
    if not counts:
        fail(f"{path} holds no SRAM count")
    return window, counts


def bank_counts(counts, banks, srams, path):
    """Counts by bank instance and SRAM row, every SRAM of every bank once."""
    found = {}
    for scope, values in counts.items():
        parts = scope.split(".")
        inside = [index for index, part in enumerate(parts) if part in banks]
        ends = [index for index, part in enumerate(parts) if part == "u_edges"]
        if len(inside) != 1 or not ends or ends[-1] <= inside[0] + 1:
            fail(f"{path}: {scope} is in no bank of the top")
        wrapper = ".".join(parts[inside[0] + 1:ends[-1]])
        rows = [name for name in srams if name.startswith(wrapper + ".")]
        if len(rows) != 1:
            fail(f"{path}: {scope} is no single SRAM of the bank's table")
        found[(parts[inside[0]], rows[0])] = values
    for bank in banks:
        for name in srams:
            if (bank, name) not in found:
                fail(f"{path} has no edge count for {bank} {name}")
    return found


def scale_srams(args, srams, banks, run_ns, problems):
    """The die's SRAM power from each SRAM's own clock edges in the window.

    Bank 0's run gives each SRAM's clock part from the activity of its clock
    pin. That part is scaled by the SRAM's edge count against bank 0's, and
    the rest of its row (other pins, read data, leakage) is kept.
    """
    _, memories = macro_libraries(args.bank_run)
    activity = read_activity(args.bank_run)
    window, counts = read_edges(args.sram_edges)
    found = bank_counts(counts, banks, [row[0] for row in srams], args.sram_edges)

    # Window of the count against the sign-off run's
    config_window = read_window(args.bank_config)
    count_window = (window["from_ns"], window["to_ns"])
    if any(abs(ours - theirs) > TOLERANCE_NS for ours, theirs in zip(count_window, config_window)):
        problems.append(f"the SRAM edges were counted from {count_window[0]:.1f} to {count_window[1]:.1f} ns, "
                        f"{args.bank_config} takes power from {config_window[0]:.1f} to {config_window[1]:.1f} ns")
    if abs(count_window[1] - count_window[0] - run_ns) > TOLERANCE_NS:
        problems.append(f"the SRAM edges were counted over {count_window[1] - count_window[0]:.1f} ns, "
                        f"the bank's power run over {run_ns:.1f} ns")

    # Every count against the gate
    for (bank, name), (edges, accesses, unknown) in sorted(found.items()):
        if unknown:
            problems.append(f"{bank} {name}: the simulation left its clock or enable unknown {unknown} times "
                            f"in the window")
        if edges != 2 * accesses:
            problems.append(f"{bank} {name}: {edges} clock edges for {accesses} accesses, the gate passes two "
                            f"for each access")

    # Bank 0's counts against the power run's activity
    reference = {}
    for name, cell, internal, switching, leakage, total in srams:
        pins = memories[cell]
        if len(pins) != 1:
            fail(f"{cell} has {len(pins)} clock pins, the scaling takes one")
        (pin, (rise, fall)), = pins.items()
        rate, _ = pin_activity(activity, name, pin, args.bank_run)
        clock = (rise + fall) / 2 * rate * 1e3
        if clock > internal + 1e-9:
            fail(f"{name}: the clock part {clock:.3f} mW is above the row's internal power {internal:.3f} mW")
        applied = rate * run_ns * 1e-9
        counted = found[(args.activity_bank, name)][0]
        if abs(applied - counted) > 0.5:
            problems.append(f"{args.activity_bank} {name}: {counted} clock edges counted in the workload's "
                            f"simulation, the bank's power run applied {applied:.1f} to its {pin} pin")
        if counted == 0:
            fail(f"{args.activity_bank} {name} has no clock edge in the window to scale from")
        reference[name] = (clock, total - clock, counted)

    # Each bank's SRAMs
    rows = []
    for bank in banks:
        clock = other = edges = accesses = 0.0
        for name, (part, rest, counted) in reference.items():
            count, access, _ = found[(bank, name)]
            clock += part * count / counted
            other += rest
            edges += count
            accesses += access
        rows.append((bank, accesses / len(reference), edges / len(reference), clock, other))
    return rows, reference


# Figures
def measure(args):
    allowance = read_allowance(args.bank_config)

    # Bank
    bank = read_report(args.bank_run, ["power_mw", "macro_power_mw"])
    bank_rows, _ = read_instances(args.bank_run)
    _, memories = macro_libraries(args.bank_run)
    srams = [row for row in bank_rows if row[1] in memories]
    if not srams:
        fail(f"the bank's table holds no memory of {args.bank_run}/power/macro*.lib")
    bank_allowance = sum(allowance.get(row[1], 0.0) for row in bank_rows)
    bank_table = sum(row[5] for row in bank_rows)
    problems = []
    if abs(bank["power_mw"] - bank_allowance - bank_table) > TOLERANCE_MW:
        problems.append(f"the bank's power_mw {bank['power_mw']:.3f} mW less {bank_allowance:.3f} mW of allowance "
                        f"from {args.bank_config} is not its table's {bank_table:.3f} mW, so the run did not use "
                        f"that allowance")

    # Each SRAM as the IR analysis counted it
    ir_nets = read_ir_power(args.bank_run)
    sram_rows = []
    for name, cell, _, _, _, total in srams:
        counted = {}
        for net, watts in ir_nets.items():
            if name not in watts:
                fail(f"the IR power list of {net} in {args.bank_run} has no {name}")
            counted[net] = watts[name]
            expected = total + allowance.get(cell, 0.0)
            if abs(watts[name] - expected) > TOLERANCE_MW:
                problems.append(f"the IR analysis of {net} counted {name} at {watts[name]:.3f} mW, its table row "
                                f"and allowance give {expected:.3f} mW")
        sram_rows.append((name, cell, total, allowance.get(cell, 0.0), counted))

    # Top
    top = read_report(args.top_run, ["power_mw", "macro_power_mw"])
    top_rows, _ = read_instances(args.top_run)
    top_macros, _ = macro_libraries(args.top_run)
    banks = [row[0] for row in top_rows if row[1] == bank["design"]]
    if not banks:
        fail(f"the top's table holds no {bank['design']} instance")
    top_own = top["power_mw"] - top["macro_power_mw"]
    top_table = sum(row[5] for row in top_rows if row[1] not in top_macros)
    if abs(top_own - top_table) > TOLERANCE_MW:
        problems.append(f"the top's power_mw less macro_power_mw is {top_own:.3f} mW, its table's own cells "
                        f"{top_table:.3f} mW")
    per_bank = (top["macro_power_mw"] - sum(row[5] for row in top_rows if row[1] in top_macros)) / len(banks)
    if abs(per_bank - bank["power_mw"]) > TOLERANCE_MW:
        problems.append(f"the top's run counts each bank at {per_bank:.3f} mW, the bank's run gives "
                        f"{bank['power_mw']:.3f} mW")
    for net, watts in read_ir_power(args.top_run).items():
        missing = [name for name in banks if name not in watts]
        if missing:
            fail(f"the IR power list of {net} in {args.top_run} has no {missing[0]}")
        wrong = sorted(watts[name] for name in banks if abs(watts[name] - bank["power_mw"]) > TOLERANCE_MW)
        if wrong:
            spread = f"{wrong[0]:.3f}" if wrong[-1] - wrong[0] <= TOLERANCE_MW else f"{wrong[0]:.3f} to {wrong[-1]:.3f}"
            problems.append(f"the top's IR analysis of {net} counted {len(wrong)} banks at {spread} mW, "
                            f"the bank's run gives {bank['power_mw']:.3f} mW")

    # Top clock network
    clock_set = set(clock_cells(args.top_def)) | set(gates(args.top_def))
    top_power = {row[0]: row[5] for row in top_rows}
    missing = [name for name in clock_set if name not in top_power]
    if missing:
        fail(f"{len(missing)} clock cells of {args.top_def} are not in the top's table, such as {missing[0]}")

    # SRAMs of the die from each bank's own edges
    if args.activity_bank not in banks:
        fail(f"the top's table holds no bank {args.activity_bank}")
    run = read_report(args.bank_run, ["workload_ns", "period_ns"])
    sram_banks, sram_reference = scale_srams(args, srams, banks, run["workload_ns"], problems)

    bank_workload = bank["power_mw"] - bank_allowance
    return {
        "bank": bank["design"], "top": top["design"], "banks": len(banks), "allowance": allowance,
        "bank_allowance": bank_allowance, "srams": sram_rows, "problems": problems,
        "bank_power": bank_workload,
        "top_own": top_own,
        "die": top_own + len(banks) * bank_workload,
        "sram_die": sum(row[3] + row[4] for row in sram_banks),
        "sram_eightfold": len(banks) * sum(row[5] for row in srams),
        "sram_banks": sram_banks, "sram_reference": sram_reference, "cycles": run["workload_ns"] / run["period_ns"],
        "top_clock": sum(top_power[name] for name in clock_set),
        "top_with_allowance": top["power_mw"],
    }


# Verdict
def judge(figures, args):
    lines = []
    failed = False

    def line(ok, text):
        nonlocal failed
        failed = failed or not ok
        lines.append(f"{'PASS' if ok else 'FAIL'}  {text}")

    count = len(figures["srams"])
    allowance = ", ".join(f"{name} {value:.2f} mW" for name, value in sorted(figures["allowance"].items())) or "none"
    lines.append(f"IR allowance from {args.bank_config}: {allowance}; {figures['bank_allowance']:.2f} mW in the bank, "
                 f"{figures['banks'] * figures['bank_allowance']:.2f} mW on the die")
    lines.append("")

    limits = [
        ("bank_power", f"{figures['bank']}, workload without allowance", args.bank_max),
        ("top_own", f"{figures['top']} own cells", args.top_own_max),
        ("die", f"die, own cells and {figures['banks']} banks, without allowance", args.die_max),
        ("sram_die", f"SRAMs of the die, {figures['banks']} x {count}, each bank's edges", args.sram_die_max),
        ("top_clock", f"{figures['top']} clock network", args.top_clock_max),
    ]
    for key, label, limit in limits:
        line(figures[key] <= limit, f"{label:<52} {figures[key]:8.2f} mW, at most {limit:g} mW")
    eightfold = f"SRAMs of the die, {figures['banks']} x {args.activity_bank}, as the IR takes them"
    lines.append(f"      {eightfold:<52} {figures['sram_eightfold']:8.2f} mW")
    lines.append(f"      {'die as the top run counts it, with allowance':<52} "
                 f"{figures['top_with_allowance']:8.2f} mW")
    lines.append("")

    lines.append(f"      {'SRAMs of each bank':<20} {'accesses':>9} {'edges':>6}  {'clock':>6} {'other':>6} "
                 f"{'total':>6}  (each SRAM's accesses and edges, the bank's mW)")
    for bank, accesses, edges, clock, other in figures["sram_banks"]:
        lines.append(f"      {bank:<20} {accesses / figures['cycles']:9.2%} {edges:6.0f}  "
                     f"{clock:6.3f} {other:6.3f} {clock + other:6.3f}")
    lines.append("")

    lines.append(f"      {'SRAM as the IR analysis counted it':<40} {'table':>6} {'allow':>6}  nets (mW)")
    for name, cell, table, extra, counted in figures["srams"]:
        nets = ", ".join(f"{net} {power:.3f}" for net, power in sorted(counted.items()))
        line(min(counted.values()) >= args.sram_ir_min,
             f"{name:<40} {table:6.3f} {extra:6.3f}  {nets}, at least {args.sram_ir_min:g} mW")
    for problem in figures["problems"]:
        line(False, problem)
    return lines, failed


def parser():
    parser = argparse.ArgumentParser(description="Workload power of both levels and the SRAMs' load in IR.")
    parser.add_argument("--bank-run", required=True, help="the bank's sign-off run folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--bank-config", required=True, help="the bank's sign-off configuration")
    parser.add_argument("--sram-edges", required=True, help="SRAM clock edges counted in the workload's simulation")
    parser.add_argument("--activity-bank", required=True, help="the top's bank whose activity the bank's run took")
    for option in ("bank-max", "top-own-max", "die-max", "sram-die-max", "top-clock-max", "sram-ir-min"):
        parser.add_argument(f"--{option}", type=float, required=True, help="mW")
    return parser


def main():
    args = parser().parse_args()
    print(f"Power check: bank run {args.bank_run}, top run {args.top_run}")
    try:
        figures = measure(args)
    except PowerError as error:
        print(f"FAIL  check-power: {error}")
        sys.exit(1)
    lines, failed = judge(figures, args)
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
