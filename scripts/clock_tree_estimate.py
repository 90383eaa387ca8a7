#!/usr/bin/env python3
# =============================================================================
# clock_tree_estimate.py : clock network power by stage, before routing
# =============================================================================

import argparse
import gzip
import math
import re
import sys
from bisect import bisect_left

INPUTS = {"A", "CLK"}
MEASURED = {}
OUTPUTS = {"Y", "GCLK"}


def fail(message):
    sys.exit(f"clock_tree_estimate: {message}")


# Layout
def read_def(path):
    """Components as name: (master, x, y) in um, nets as name: [(inst, pin)]."""
    components = {}
    nets = {}
    section = None
    statement = []
    units = None
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    continue
                head = text.split("+", 1)[0]
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                nets[match.group(1).replace("\\", "")] = pins
    if units is None or not components or not nets:
        fail(f"no units, components or nets in {path}")
    components = {name: (master, x / units, y / units) for name, (master, x, y) in components.items()}
    return components, nets


# Liberty
def tokens(text):
    text = re.sub(r"\\\s*\n", " ", text)
    # Some views leave the semicolon off a simple attribute.
    text = re.sub(r"^(\s*\w+\s*:[^;\n{}]*?)\s*$", r"\1;", text, flags=re.M)
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(words, start):
    """A group body from after its '{' to the matching '}'."""
    body = {"attributes": {}, "groups": []}
    index = start
    while index < len(words):
        word = words[index]
        if word == "}":
            return body, index + 1
        if index + 1 < len(words) and words[index + 1] == ":":
            value = []
            index += 2
            while words[index] != ";":
                value.append(words[index].strip('"'))
                index += 1
            body["attributes"][word] = " ".join(value)
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "(":
            args = []
            index += 2
            while words[index] != ")":
                if words[index] != ",":
                    args.append(words[index].strip('"'))
                index += 1
            index += 1
            if index < len(words) and words[index] == "{":
                inner, index = parse_groups(words, index + 1)
                body["groups"].append((word, args, inner))
            else:
                body["attributes"].setdefault(word, args)
                if index < len(words) and words[index] == ";":
                    index += 1
            continue
        index += 1
    return body, index


def read_cells(paths, wanted):
    """Cells of the given masters: input pin capacitance, internal power and leakage."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            words = tokens(text[match.end():end])
            body, _ = parse_groups(words, 0)
            cells[name] = cell_model(name, body)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty view of {len(missing)} masters, such as {missing[0]}")
    return cells


def table_of(group):
    """(index_1, index_2, values) of a power table; a scalar has empty indexes."""
    _, args, body = group
    attributes = body["attributes"]
    first = [float(value) for value in attributes.get("index_1", [""])[0].split(",") if value] \
        if "index_1" in attributes else []
    second = [float(value) for value in attributes.get("index_2", [""])[0].split(",") if value] \
        if "index_2" in attributes else []
    rows = [[float(value) for value in row.split(",")] for row in attributes.get("values", [])]
    return first, second, rows


def lookup(table, slew, load):
    first, second, rows = table
    if not first:
        return rows[0][0]

    def bracket(index, value):
        upper = min(max(bisect_left(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    if len(rows) == 1 and second == []:
        rows = [[value] for value in rows[0]]
    low, high, share = bracket(first, slew)
    if not second:
        row = [rows[low][0], rows[high][0]]
        return row[0] + (row[1] - row[0]) * share
    left, right, part = bracket(second, load)

    def along(row):
        return row[left] + (row[right] - row[left]) * part

    return along(rows[low]) + (along(rows[high]) - along(rows[low])) * share


def cell_model(name, body):
    model = {"caps": {}, "arcs": [], "leakage": float(body["attributes"].get("cell_leakage_power", 0.0))}
    states = [float(group["attributes"]["value"]) for kind, _, group in body["groups"]
              if kind == "leakage_power" and "value" in group["attributes"]]
    if "cell_leakage_power" not in body["attributes"] and states:
        model["leakage"] = sum(states) / len(states)
    for kind, args, pin in body["groups"]:
        if kind != "pin":
            continue
        pin_name = args[0]
        if "capacitance" in pin["attributes"]:
            model["caps"][pin_name] = float(pin["attributes"]["capacitance"])
        for inner_kind, _, power in pin["groups"]:
            if inner_kind != "internal_power":
                continue
            tables = {kind: table_of(group) for group in power["groups"] for kind in [group[0]]}
            model["arcs"].append({
                "pin": pin_name,
                "related": power["attributes"].get("related_pin", ""),
                "when": power["attributes"].get("when", ""),
                "rise": tables.get("rise_power"),
                "fall": tables.get("fall_power"),
            })
    return model


def arc_energy(arc, slew, load):
    energy = 0.0
    for edge in ("rise", "fall"):
        if arc[edge] is not None:
            energy += lookup(arc[edge], slew, load)
    return energy


def cycle_energy(model, slew, load, rate):
    """Internal energy in fJ over one cycle of the input clock, for a cell whose
    output pulses on the given share of cycles (a gate's enable rate)."""
    energy = 0.0
    for arc in model["arcs"]:
        when = arc["when"].replace(" ", "")
        disabled = "!ENA*!SE" in when
        # Enable and test pins toggle with data, not with the clock, and a
        # closed gate's output does not toggle at all.
        if arc["pin"] not in INPUTS | OUTPUTS or (disabled and arc["pin"] in OUTPUTS):
            continue
        share = 1.0
        if "ENA" in when:
            share = 1.0 - rate if disabled else rate
        energy += arc_energy(arc, slew, load) * share
    return energy


# Wire estimate
def steiner_um(points):
    """Half perimeter stretched by the usual factor for the pin count."""
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    span = max(xs) - min(xs) + max(ys) - min(ys)
    return span * max(1.0, 0.41 + 0.34 * math.sqrt(len(points)))


# Enable rates
def read_rates(path):
    """Lines of an instance pattern and the share of cycles that its gate passes."""
    rates = []
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            try:
                rate = float(fields[1])
            except (IndexError, ValueError):
                fail(f"unreadable line {number} in {path}")
            if len(fields) != 2 or not 0.0 <= rate <= 1.0:
                fail(f"unreadable line {number} in {path}")
            # Only * and ? are wild: brackets stand for themselves, as in
            # the instance names of generate loops.
            pattern = re.escape(fields[0]).replace(r"\*", ".*").replace(r"\?", ".")
            rates.append((re.compile(pattern + "$"), rate))
    if not rates:
        fail(f"no rates in {path}")
    return rates


def read_activity(path):
    """A gate's rate from a simulation's pin activity (the sign-off run's
    activity.tcl): its output's transition density over its clock input's."""
    density = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'set "::so::activity\((\S+)\.(CLK|GCLK)\)" \{(\S+) (\S+)\}', line)
            if match:
                name = match.group(1).replace("\\", "")
                density.setdefault(name, {})[match.group(2)] = float(match.group(3))
    rates = {}
    for name, pins in density.items():
        if "CLK" in pins and "GCLK" in pins and pins["CLK"] > 0:
            rates[name] = min(1.0, pins["GCLK"] / pins["CLK"])
    if not rates:
        fail(f"no clock gate activity in {path}")
    return rates


def rate_of(name, rates):
    if name in MEASURED:
        return MEASURED[name]
    for pattern, rate in rates:
        if pattern.match(name):
            return rate
    return None


# Stages
def stage_of(name, master, clock):
    if master.startswith("ICG"):
        return f"{clock} clock gates"
    if clock != "core_clk":
        return f"{clock} tree"
    match = re.match(r"(west|east)_(tree_(\d+)|leaf|spare_leaf)_", name)
    if match:
        if match.group(3):
            return f"{match.group(1)} tree, stage {match.group(3)}"
        return f"{match.group(1)} {match.group(2).replace('_', ' ')} buffers"
    if re.match(r"(west|east)_branch_", name):
        return "register branch runs and delays"
    if name.startswith(("trunk_", "root_buffer")):
        return "trunk, pin to root"
    if name.startswith("bank_") or re.match(r"u_bank\d+_clock_driver", name):
        return "bank branches and drivers"
    return "other clock cells"


def main():
    parser = argparse.ArgumentParser(description="Clock network power by stage from a placed level's DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the clock stage (or later)")
    parser.add_argument("--liberty", nargs="+", required=True, help="TT views of the cells and blocks")
    parser.add_argument("--rates", help="enable rate of each clock gate, by instance pattern")
    parser.add_argument("--activity", help="sign-off activity.tcl, whose gates' rates come first")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT:MHZ",
                        help="clock port and frequency, e.g. core_clk:1250 (repeatable)")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--slew", type=float, default=25.0, help="input slew for the power tables, ps")
    parser.add_argument("--wire-capacitance", type=float, default=0.18, help="fF per um")
    parser.add_argument("--target", type=float, help="mW; the total is compared with it")
    args = parser.parse_args()

    clocks = []
    for entry in args.clock or ["core_clk:1250", "fab_clk:500"]:
        port, _, mhz = entry.partition(":")
        try:
            clocks.append((port, float(mhz) * 1e6))
        except ValueError:
            fail(f"unreadable clock {entry}")

    if args.rates is None and args.activity is None:
        fail("give --rates, --activity or both")
    components, nets = read_def(args.def_path)
    rates = read_rates(args.rates) if args.rates else []
    if args.activity:
        MEASURED.update(read_activity(args.activity))

    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # Clock cells by tracing from each port through buffers and gates
    cells = {}
    for port, frequency in clocks:
        start = None
        for net, pins in nets.items():
            if ("PIN", port) in pins:
                start = net
        if start is None:
            fail(f"no net on port {port}")
        queue = [(start, 1.0, None)]
        seen = set()
        while queue:
            net, rate, driver = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if driver is not None:
                cells[driver[0]] = {"net": net, "rate": rate, "input_rate": driver[1], "clock": port,
                                    "frequency": frequency}
            for inst, pin in nets[net]:
                if inst == "PIN" or pin not in INPUTS:
                    continue
                master = components[inst][0]
                if not master.startswith(("BUF", "INV", "HB", "ICG")):
                    continue
                output = "GCLK" if master.startswith("ICG") else "Y"
                next_net = net_of.get((inst, output))
                next_rate = rate
                if master.startswith("ICG"):
                    gate_rate = rate_of(inst, rates)
                    if gate_rate is None:
                        fail(f"no enable rate for gate {inst}")
                    next_rate = rate * gate_rate
                if next_net is None:
                    cells[inst] = {"net": None, "rate": next_rate, "input_rate": rate, "clock": port,
                                   "frequency": frequency}
                    continue
                queue.append((next_net, next_rate, (inst, rate)))
        if not any(info["clock"] == port for info in cells.values()):
            fail(f"no clock cell below port {port}")

    # Views of every clock cell and every load they drive
    wanted = set()
    for name, info in cells.items():
        wanted.add(components[name][0])
        if info["net"] is not None:
            for inst, pin in nets[info["net"]]:
                if inst != "PIN":
                    wanted.add(components[inst][0])
    models = read_cells(args.liberty, wanted)

    # Energy of each cell: its internal energy, and its net's wire and pins
    volts_squared = args.voltage ** 2
    stages = {}
    for name, info in cells.items():
        master, x, y = components[name]
        model = models[master]
        load = 0.0
        wire = 0.0
        if info["net"] is not None:
            points = [(x, y)]
            for inst, pin in nets[info["net"]]:
                if inst == "PIN" or inst == name:
                    continue
                load_master = components[inst][0]
                cap = models[load_master]["caps"].get(pin)
                if cap is None:
                    fail(f"no capacitance of {load_master}/{pin}")
                load += cap
                points.append(components[inst][1:])
            wire = steiner_um(points)
        wire_cap = wire * args.wire_capacitance
        total_cap = load + wire_cap
        gate_rate = rate_of(name, rates) if master.startswith("ICG") else 1.0
        # A gate's clock input toggles whenever its driver's output does.
        internal_fj = cycle_energy(model, args.slew, total_cap, gate_rate) * info["input_rate"]
        switching_fj = total_cap * volts_squared * info["rate"]
        frequency = info["frequency"]
        leakage_mw = model["leakage"] * 1e-9
        stage = stage_of(name, master, info["clock"])
        entry = stages.setdefault(stage, {"cells": 0, "wire": 0.0, "pins": 0.0, "internal": 0.0,
                                          "switching": 0.0, "leakage": 0.0, "rate": 0.0})
        entry["cells"] += 1
        entry["wire"] += wire
        entry["pins"] += load
        entry["internal"] += internal_fj * 1e-12 * frequency
        entry["switching"] += switching_fj * 1e-12 * frequency
        entry["leakage"] += leakage_mw
        entry["rate"] += info["rate"]

    print(f"Clock network by stage, {args.def_path}")
    sources = " and ".join(path for path in (args.activity, args.rates) if path)
    print(f"TT at {args.voltage} V, wire {args.wire_capacitance} fF/um, input slew {args.slew} ps, rates from {sources}")
    print()
    header = f"{'stage':36s} {'cells':>6s} {'wire um':>9s} {'pins fF':>9s} {'rate':>6s} " \
             f"{'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}"
    print(header)
    print("-" * len(header))
    total = 0.0
    for stage in sorted(stages):
        entry = stages[stage]
        stage_total = entry["internal"] + entry["switching"] + entry["leakage"]
        total += stage_total
        print(f"{stage:36s} {entry['cells']:6d} {entry['wire']:9.0f} {entry['pins']:9.1f} "
              f"{entry['rate'] / entry['cells']:6.2f} {entry['internal']:9.3f} {entry['switching']:9.3f} "
              f"{entry['leakage']:8.3f} {stage_total:9.3f}")
    print("-" * len(header))
    print(f"{'total':36s} {sum(entry['cells'] for entry in stages.values()):6d} {'':>64s} {total:9.3f}")
    if args.target is not None:
        verdict = "within" if total <= args.target else "above"
        print(f"estimate {total:.2f} mW, {verdict} the target of {args.target:.2f} mW")


if __name__ == "__main__":
    main()
