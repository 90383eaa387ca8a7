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
from power_breakdown import (PowerError, fail, macro_libraries, read_instances,  # noqa: E402
                             read_report)

# Figures of two runs must agree to this, in mW
TOLERANCE_MW = 0.001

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

    bank_workload = bank["power_mw"] - bank_allowance
    return {
        "bank": bank["design"], "top": top["design"], "banks": len(banks), "allowance": allowance,
        "bank_allowance": bank_allowance, "srams": sram_rows, "problems": problems,
        "bank_power": bank_workload,
        "top_own": top_own,
        "die": top_own + len(banks) * bank_workload,
        "sram_die": len(banks) * sum(row[5] for row in srams),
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
        ("sram_die", f"SRAMs of the die, {figures['banks']} x {count}, without allowance", args.sram_die_max),
        ("top_clock", f"{figures['top']} clock network", args.top_clock_max),
    ]
    for key, label, limit in limits:
        line(figures[key] <= limit, f"{label:<52} {figures[key]:8.2f} mW, at most {limit:g} mW")
    lines.append(f"      {'die as the top run counts it, with allowance':<52} "
                 f"{figures['top_with_allowance']:8.2f} mW")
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
