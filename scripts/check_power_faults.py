#!/usr/bin/env python3
# =============================================================================
# check_power_faults.py : power check run on doctored copies of its inputs
# =============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_power  # noqa: E402
from power_breakdown import PowerError  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_power.py")
OPTIONS = ["bank_run", "top_run", "top_def", "bank_config",
           "bank_max", "top_own_max", "die_max", "sram_die_max", "top_clock_max", "sram_ir_min"]
LIMITS = [("bank_power", "bank_max"), ("top_own", "top_own_max"), ("die", "die_max"),
          ("sram_die", "sram_die_max"), ("top_clock", "top_clock_max")]


# Doctored run folders
def mirror(source, target):
    """A run folder of links to the source's files, with its power and ir folders real."""
    os.makedirs(target)
    for entry in os.listdir(source):
        path = os.path.abspath(os.path.join(source, entry))
        if entry in ("power", "ir") and os.path.isdir(path):
            os.makedirs(os.path.join(target, entry))
            for name in os.listdir(path):
                os.symlink(os.path.join(path, name), os.path.join(target, entry, name))
        else:
            os.symlink(path, os.path.join(target, entry))
    return target


def rewrite(path, change):
    with open(path) as file:
        text = file.read()
    os.remove(path)
    with open(path, "w") as file:
        file.write(change(text))


def set_watts(text, name, value):
    """The IR script's power list with one instance's entry changed."""
    lines = text.split("\n")
    for number, line in enumerate(lines):
        if line.startswith("set ::so::watts [list "):
            words = check_power.QUOTED.findall(line)
            for index in range(0, len(words), 2):
                if re.sub(r"\\(.)", r"\1", words[index]) == name:
                    words[index + 1] = value
                    lines[number] = "set ::so::watts [list " + " ".join(f'"{word}"' for word in words) + "]"
                    return "\n".join(lines)
    raise PowerError(f"no power list entry for {name}")


def drop_figure(name):
    def change(text):
        report = json.loads(text)
        del report["figures"][name]
        return json.dumps(report)
    return change


def shift_figure(name, amount):
    def change(text):
        report = json.loads(text)
        report["figures"][name] += amount
        return json.dumps(report)
    return change


def cut_line(number):
    def change(text):
        lines = text.split("\n")
        lines[number - 1] = lines[number - 1].rsplit("\t", 1)[0]
        return "\n".join(lines)
    return change


# Cases
# Each case doctors one input or one limit and names the FAIL line it must
# add to what the untouched inputs give.
def cases(args, figures):
    for key, option in LIMITS:
        yield (f"{option} below its figure", {option: figures[key] - 0.01}, None,
               rf"^FAIL .* {figures[key]:.2f} mW, at most")

    highest = max(figures["srams"], key=lambda sram: min(sram[4].values()))
    yield ("SRAM minimum above every SRAM", {"sram_ir_min": min(highest[4].values()) + 0.01}, None,
           rf"^FAIL  {re.escape(highest[0])} .*at least")

    low = args.sram_ir_min - 0.1

    def sram_low(case):
        run = mirror(args.bank_run, os.path.join(case, "bank"))
        net = sorted(highest[4])[0]
        rewrite(os.path.join(run, "ir", f"{net}.tcl"), lambda text: set_watts(text, highest[0], repr(low / 1e3)))
        return {"bank_run": run}
    yield ("an SRAM under the minimum in the IR's power", {}, sram_low,
           rf"^FAIL  {re.escape(highest[0])} .* {low:.3f}")

    def other_allowance(case):
        os.makedirs(case)
        path = os.path.join(case, "allowance.toml")
        cell = highest[1]
        with open(path, "w") as file:
            file.write(f"[power]\nmacro_mw.{cell} = {figures['allowance'].get(cell, 0.0) + 1.0}\n")
        return {"bank_config": path}
    yield ("an allowance that the run did not use", {}, other_allowance, r"did not use that allowance")

    def no_report(case):
        run = mirror(args.bank_run, os.path.join(case, "bank"))
        os.remove(os.path.join(run, "report.json"))
        return {"bank_run": run}
    yield ("the bank's report missing", {}, no_report, r"cannot read .*report\.json")

    def no_figure(case):
        run = mirror(args.bank_run, os.path.join(case, "bank"))
        rewrite(os.path.join(run, "report.json"), drop_figure("power_mw"))
        return {"bank_run": run}
    yield ("the bank's power_mw missing", {}, no_figure, r"has no figure power_mw")

    def cut_table(case):
        run = mirror(args.bank_run, os.path.join(case, "bank"))
        rewrite(os.path.join(run, "power", "instances.tsv"), cut_line(3))
        return {"bank_run": run}
    yield ("a table line cut short", {}, cut_table, r"cannot read .*instances\.tsv line 3")

    def empty_table(case):
        run = mirror(args.bank_run, os.path.join(case, "bank"))
        rewrite(os.path.join(run, "power", "instances.tsv"), lambda text: text.split("\n", 1)[0] + "\n")
        return {"bank_run": run}
    yield ("an empty table", {}, empty_table, r"holds no instance")

    def bad_watts(case):
        run = mirror(args.bank_run, os.path.join(case, "bank"))
        rewrite(os.path.join(run, "ir", f"{sorted(highest[4])[-1]}.tcl"),
                lambda text: set_watts(text, highest[0], "unknown"))
        return {"bank_run": run}
    yield ("an IR power entry that is not a number", {}, bad_watts, r"cannot read the power of")

    def other_banks(case):
        run = mirror(args.top_run, os.path.join(case, "top"))
        rewrite(os.path.join(run, "report.json"), shift_figure("macro_power_mw", figures["banks"] * 1.0))
        return {"top_run": run}
    yield ("a top run that counts the banks at other power", {}, other_banks, r"counts each bank at")

    def no_top_table(case):
        run = mirror(args.top_run, os.path.join(case, "top"))
        os.remove(os.path.join(run, "power", "instances.tsv"))
        return {"top_run": run}
    yield ("the top's table missing", {}, no_top_table, r"cannot read .*instances\.tsv")


def command(values):
    words = [sys.executable, CHECK]
    for key in OPTIONS:
        words += ["--" + key.replace("_", "-"), str(values[key])]
    return words


def run_check(values):
    result = subprocess.run(command(values), capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def main():
    parser = check_power.parser()
    parser.add_argument("--dir", required=True, help="folder for the doctored inputs")
    args = parser.parse_args()
    values = {key: getattr(args, key) for key in OPTIONS}

    if os.path.exists(args.dir):
        shutil.rmtree(args.dir)
    os.makedirs(args.dir)
    try:
        figures = check_power.measure(args)
    except PowerError as error:
        print(f"FAIL  check-power-faults: the untouched inputs cannot be checked: {error}")
        sys.exit(1)

    status, reference = run_check(values)
    print(f"Untouched inputs: the check exits {status}" +
          (", failing on:" if status else ""))
    for line in reference:
        if line.startswith("FAIL"):
            print(f"  {line}")

    jobs = []
    for number, (name, limits, prepare, pattern) in enumerate(cases(args, figures), start=1):
        case = os.path.join(args.dir, f"case{number:02d}")
        doctored = dict(values, **limits)
        if prepare:
            doctored.update(prepare(case))
        jobs.append((name, doctored, pattern))
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda job: run_check(job[1]), jobs))

    missed = 0
    for (name, _, pattern), (status, lines) in zip(jobs, results):
        new = [line for line in lines if re.search(pattern, line) and line not in reference]
        if status == 1 and new:
            print(f"seen to fail  {name}: {new[0]}")
        else:
            missed += 1
            print(f"NOT SEEN      {name}: the check exits {status}, no new line matches '{pattern}'")
    if missed:
        print(f"FAIL  check-power-faults: {missed} of {len(jobs)} faults not seen")
        sys.exit(1)
    print(f"PASS  check-power-faults: all {len(jobs)} faults seen to fail")


if __name__ == "__main__":
    main()
