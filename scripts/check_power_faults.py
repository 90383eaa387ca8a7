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
OPTIONS = ["bank_run", "top_run", "top_def", "bank_config", "sram_edges", "activity_bank",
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


def copy_edges(args, case, change):
    """A copy of the SRAM edge counts, changed."""
    os.makedirs(case, exist_ok=True)
    path = os.path.join(case, "sram_edges.txt")
    with open(args.sram_edges) as file:
        lines = file.read().split("\n")
    with open(path, "w") as file:
        file.write("\n".join(change(lines)))
    return {"sram_edges": path}


def count_index(lines, bank):
    for index, line in enumerate(lines):
        if line.startswith("SRAM_EDGES ") and f".{bank}." in line:
            return index
    raise PowerError(f"no SRAM count of {bank}")


def set_count(bank, edges, accesses):
    def change(lines):
        index = count_index(lines, bank)
        lines[index] = re.sub(r"edges \d+ accesses \d+", f"edges {edges} accesses {accesses}", lines[index])
        return lines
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
        with open(args.bank_config) as file:
            text = file.read()
        text, found = re.subn(rf"^macro_mw\.{re.escape(cell)}\s*=.*$",
                              f"macro_mw.{cell} = {figures['allowance'].get(cell, 0.0) + 1.0}", text, flags=re.M)
        if found != 1:
            raise PowerError(f"{args.bank_config} sets no single allowance of {cell}")
        with open(path, "w") as file:
            file.write(text)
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

    reference = figures["sram_banks"][0]
    other_bank = figures["sram_banks"][-1]

    def tampered_count(case):
        edges = int(figures["sram_reference"][sorted(figures["sram_reference"])[0]][2]) - 100
        return copy_edges(args, case, set_count(args.activity_bank, edges, edges // 2))
    yield (f"{args.activity_bank}'s SRAM count tampered, twice its accesses", {}, tampered_count,
           r"clock edges counted in the workload's simulation, the bank's power run applied")

    def odd_count(case):
        edges = int(other_bank[2]) + 2
        return copy_edges(args, case, set_count(other_bank[0], edges, edges // 2 - 1))
    yield (f"{other_bank[0]}'s SRAM edges not twice its accesses", {}, odd_count, r"clock edges for \d+ accesses")

    def moved_window(case):
        def change(lines):
            return [re.sub(r"^POWER_WINDOW from_ns (\S+)", lambda match: f"POWER_WINDOW from_ns "
                           f"{float(match.group(1)) + 0.8:.3f}", line) for line in lines]
        return copy_edges(args, case, change)
    yield ("SRAM edges counted in a window moved by one cycle", {}, moved_window, r"SRAM edges were counted from")

    def no_edges(case):
        return {"sram_edges": os.path.join(case, "sram_edges.txt")}
    yield ("the SRAM count file missing", {}, no_edges, r"cannot read .*sram_edges\.txt")

    def cut_edges(case):
        return copy_edges(args, case, lambda lines: lines[:count_index(lines, other_bank[0])])
    yield ("the SRAM count file cut short", {}, cut_edges, rf"has no edge count for {other_bank[0]} ")

    def bad_edges(case):
        def change(lines):
            index = count_index(lines, reference[0])
            lines[index] = lines[index].replace(" edges ", " edges many ")
            return lines
        return copy_edges(args, case, change)
    yield ("an SRAM count line that is not a number", {}, bad_edges, r"cannot read .*sram_edges\.txt line \d+")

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
