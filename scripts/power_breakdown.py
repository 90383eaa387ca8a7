#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : power of both levels by group, with recovery
# =============================================================================

import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_insertion import LibertyError, numbers, parse  # noqa: E402
from clock_power import clock_cells, gates  # noqa: E402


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

# Level totals are compared at the report's rounding
TOLERANCE_MW = 0.005

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(ASYNC_)?(S?DF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
HOLD = re.compile(r"^hold")
REPEATER = re.compile(r"^(input|output|rebuffer|load_slew|max_length|split|wire)\d+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Groups
# Spare cells and the clock cells that serve only them, named spare_K_ROLE
# and *spare* by the layout flow
SPARE = re.compile(r"spare")

# Bank: by kind of cell. SRAM rows are split into the clock part that the
# view charges on every clk edge and the rest. Clock cells are the drivers of
# the DEF's clock nets and the clock gates, hold cells are named hold*, and
# repeaters and port buffers carry the names that the repair steps give them.
BANK_GROUPS = [
    ("sram_clock", "SRAM clock"),
    ("sram_other", "SRAM other and leakage"),
    ("registers", "registers"),
    ("clock", "clock network"),
    ("repeaters", "repeaters and port buffers"),
    ("logic", "logic"),
    ("hold", "hold cells"),
    ("other", "other cells, fill and taps included"),
    ("unlisted", "IR allowance, outside the table"),
]

# Top: by function. Clock and hold cells as in the bank. Registers and named
# cells go by their module prefix; a register of no listed module is other.
# Every other cell (synthesis gates, repeaters, port buffers) takes the group
# that most of its loads belong to, through further such cells, clock gates
# and hold cells. A bank input pin counts by its bus, an output port by its
# interface.
TOP_GROUPS = [
    ("clock", "clock network"),
    ("ingress", "ingress registers and input buffers"),
    ("crossbar", "crossbar launch and spine repeaters"),
    ("table_write", "table-write bus"),
    ("egress", "egress registers and output buffers"),
    ("bridge", "bridge and counters"),
    ("hold", "hold cells"),
    ("other", "other cells, fill and taps included"),
    ("unlisted", "banks, each at its own run's power"),
]
TOP_MODULES = [
    (re.compile(r"^g_lane\[\d+\]\.u_ingress\."), "ingress"),
    (re.compile(r"^u_crossbar\."), "crossbar"),
    (re.compile(r"^u_spine\.tw_"), "table_write"),
    (re.compile(r"^u_egress\."), "egress"),
    (re.compile(r"^u_(bridge_core|bridge_fab|counters)\."), "bridge"),
]
TOP_PORTS = [
    (re.compile(r"^rx\d"), "ingress"),
    (re.compile(r"^ev\d"), "egress"),
    (re.compile(r"^ahb_"), "bridge"),
]
BANK_PINS = [
    (re.compile(r"^req\d"), "crossbar"),
    (re.compile(r"^tw_"), "table_write"),
]
KINDS = [("registers", "registers"), ("buffers", "buffers and repeaters"), ("logic", "logic")]
CLOCK_KINDS = [("gates", "gates"), ("buffers", "buffers"), ("trunk", "trunk and branches")]

# Buses whose valid registers give the share of cycles that carry a transfer,
# grouped by lane. A lane's share is the sum of its valid bits' high time.
BUSES = {
    "crossbar": (re.compile(r"^u_crossbar\.g_lane\[(\d+)\]\.valid_q\["),
                 re.compile(r"^u_crossbar\.g_lane\[\d+\]\.data_q\[")),
    "table_write": (re.compile(r"^u_spine\.tw_valid_q\[()"),
                    re.compile(r"^u_spine\.tw_data_q\[")),
    "egress": (re.compile(r"^u_egress\.(?:ev_valid_q\[|g_valid\[)(\d+)\]"),
               re.compile(r"^u_egress\.(?:ev_data_q\[|g_bank\[\d+\]\.g_slice\[\d+\]\.slice_q\[)")),
}
TOP_CLOCK_TARGET = 0.8


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


# Sign-off run files
def read_report(run, names):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} holds no figures")
    values = {"design": report.get("top")}
    for name in names:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)
    if not values["design"]:
        fail(f"{path} names no design")
    return values


def read_instances(run):
    """Rows of the power run's table in mW, fill and tap cells only counted."""
    path = os.path.join(run, "power", "instances.tsv")
    rows = []
    physical = 0
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != FIELDS:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(FIELDS):
                    fail(f"cannot read {path} line {number}")
                try:
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    fail(f"cannot read {path} line {number}")
                if PHYSICAL.match(fields[1]) and not any(values):
                    physical += 1
                    continue
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows, physical


def read_activity(run):
    """Toggle rate (1/s) and high time of each pin, as the power run annotated them.

    The file sets one array entry a line, named like the netlist's pins with
    '.' before the pin, and ends with the loop that applies them.
    """
    path = os.path.join(run, "activity", "activity.tcl")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = entry.match(line.rstrip("\n"))
                if not match:
                    fail(f"cannot read {path} line {number}")
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"cannot read {path} line {number}")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def pin_activity(activity, name, pin, run):
    key = f"{name}.{pin}"
    if key not in activity:
        fail(f"{run}/activity/activity.tcl has no activity for {key}")
    return activity[key]


def macro_libraries(run):
    """Cells of the run's macro views, and the clock energy of each memory."""
    paths = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    if not paths:
        fail(f"{run}/power holds no macro view")
    cells = set()
    memories = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        cells.update(re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        if not re.search(r"\bmemory\s*\(", text):
            continue
        try:
            library = parse(path)
            for top in library.groups:
                for cell in top.children("cell"):
                    if cell.children("memory"):
                        memories[cell.args[0]] = clock_energy(top, cell, path)
        except LibertyError as error:
            fail(str(error))
    return cells, memories


def clock_energy(library, cell, path):
    """Energy (J) that the view charges on a rising and a falling clk edge.

    The table must not depend on the edge's slew or on a condition, since the
    run's slew at the pin is not known here.
    """
    where = f"{path} cell {cell.args[0]}"
    unit = library.attributes.get("capacitive_load_unit")
    volts = re.match(r"^\s*([\d.]+)\s*(m?V)\s*$", library.attributes.get("voltage_unit", ""))
    scale = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
    if not unit or len(unit) != 2 or unit[1].lower() not in scale or not volts:
        fail(f"{where}: no capacitive_load_unit or voltage_unit")
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
    joules = float(unit[0]) * scale[unit[1].lower()] * volt ** 2

    pins = {}
    for pin in cell.children("pin"):
        if pin.attributes.get("clock") != "true":
            continue
        energy = {"rise_power": 0.0, "fall_power": 0.0}
        for group in pin.children("internal_power"):
            if "when" in group.attributes:
                fail(f"{where} pin {pin.args[0]}: clock energy depends on a condition")
            for edge in energy:
                for table in group.children(edge):
                    values = numbers(table.attributes.get("values", []), where)
                    if not values or max(values) != min(values):
                        fail(f"{where} pin {pin.args[0]}: {edge} depends on the slew")
                    energy[edge] += values[0] * joules
        pins[pin.args[0]] = (energy["rise_power"], energy["fall_power"])
    if not pins:
        fail(f"{where}: no clock pin")
    return pins


# Bank
def sram_split(rows, memories, activity, run, clock, enable):
    """Each SRAM's clock power now and gated on the cycles with enable high."""
    if clock not in activity:
        fail(f"{run}/activity/activity.tcl has no activity for the port {clock}")
    frequency = activity[clock][0] / 2
    srams = []
    for name, cell, internal, switching, leakage, total in rows:
        if cell not in memories:
            continue
        now = gated = edges = 0.0
        _, access = pin_activity(activity, name, enable, run)
        for pin, (rise, fall) in memories[cell].items():
            pin_rate, _ = pin_activity(activity, name, pin, run)
            now += (rise + fall) / 2 * pin_rate * 1e3
            gated += (rise + fall) * frequency * access * 1e3
            edges = max(edges, pin_rate / frequency)
        if now > internal + 1e-9:
            fail(f"{name}: the clock part {now:.3f} mW is above the row's internal power {internal:.3f} mW")
        srams.append({"name": name, "clock": now, "gated": gated, "access": access,
                      "ungated": edges >= 2 * 0.999, "edges": edges,
                      "internal": internal, "switching": switching, "leakage": leakage, "total": total})
    return srams


def bank_groups(rows, clock_set, macro_cells, srams):
    sram_names = {sram["name"] for sram in srams}
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if name in sram_names:
            continue
        if cell in macro_cells:
            group = "other"
        elif name in clock_set:
            group = "clock"
        elif HOLD.match(name):
            group = "hold"
        elif REGISTER.match(cell):
            group = "registers"
        elif REPEATER.match(name):
            group = "repeaters"
        elif PHYSICAL.match(cell):
            group = "other"
        else:
            group = "logic"
        add(groups[group], internal + switching, leakage)
    for sram in srams:
        add(groups["sram_clock"], sram["clock"], 0.0)
        add(groups["sram_other"], sram["internal"] - sram["clock"] + sram["switching"], sram["leakage"])
    return groups


def spare_note(rows, clock_set):
    """The spare cells' and their clock cells' share, which the groups already hold."""
    spares = [row for row in rows if SPARE.search(row[0])]
    clock = [row for row in spares if row[0] in clock_set]
    cells = [row for row in spares if row[0] not in clock_set]
    if not spares:
        return "No spare cells found."
    return (f"Spare cells, counted in the groups above: {len(cells)} cells {sum(r[5] for r in cells):.3f} mW "
            f"(leakage {sum(r[4] for r in cells):.4f} mW), their {len(clock)} clock cells "
            f"{sum(r[5] for r in clock):.3f} mW (in the clock network).")


def add(entry, dynamic, leakage, count=1):
    entry[0] += count
    entry[1] += dynamic
    entry[2] += leakage


def bank_level(args):
    figures = read_report(args.bank_run, ["power_mw", "macro_power_mw"])
    rows, physical = read_instances(args.bank_run)
    macro_cells, memories = macro_libraries(args.bank_run)
    activity = read_activity(args.bank_run)
    clock_set = set(clock_cells(args.bank_def)) | set(gates(args.bank_def))
    names = {row[0] for row in rows}
    missing = [name for name in clock_set if name not in names]
    if missing:
        fail(f"{len(missing)} clock cells of {args.bank_def} are not in the bank's table, such as {missing[0]}")

    srams = sram_split(rows, memories, activity, args.bank_run, args.clock, args.enable)
    if not srams:
        fail(f"the bank's table holds no memory of {args.bank_run}/power/macro*.lib")
    groups = bank_groups(rows, clock_set, macro_cells, srams)
    groups["other"][0] += physical
    macro_rows = sum(row[5] for row in rows if row[1] in macro_cells)
    unlisted = figures["macro_power_mw"] - macro_rows
    if unlisted < -TOLERANCE_MW:
        fail(f"the bank's macro_power_mw {figures['macro_power_mw']:.3f} mW is below its macro rows' "
             f"{macro_rows:.3f} mW")
    add(groups["unlisted"], unlisted, 0.0, 0)

    sub_rows = {"sram_other": [
        ("internal, pins other than clk", sum(s["internal"] - s["clock"] for s in srams), 0.0),
        ("switching, read data", sum(s["switching"] for s in srams), 0.0),
        ("leakage", 0.0, sum(s["leakage"] for s in srams)),
    ], "unlisted": [(f"{unlisted / len(srams):.2f} mW on each of {len(srams)} SRAMs, IR allowance only",
                     unlisted, 0.0)] if unlisted > TOLERANCE_MW else []}

    # Recovery
    recovery = {}
    basis = {}
    access = sum(s["access"] for s in srams) / len(srams)
    edges = sum(s["edges"] for s in srams) / len(srams)
    recovery["sram_clock"] = sum(max(0.0, s["clock"] - s["gated"]) for s in srams)
    cycle_pj = sum(rise + fall for pins in memories.values() for rise, fall in pins.values()) / len(memories) * 1e12
    basis["sram_clock"] = (f"gate passes clk only on cycles with {args.enable} high ({access:.1%} of cycles); "
                           f"{cycle_pj:.2f} pJ a cycle, now {edges:.2f} edges a cycle")
    gate_rows = [row for row in rows if row[0] in clock_set and row[1].startswith("ICG")]
    if any(s["ungated"] for s in srams) and gate_rows:
        gate_mw = sum(row[5] for row in gate_rows) / len(gate_rows)
        count = sum(1 for s in srams if s["ungated"])
        recovery["clock"] = -count * gate_mw
        basis["clock"] = (f"{count} gates added, each at the mean of the bank's {len(gate_rows)} gates "
                          f"({gate_mw * 1e3:.1f} uW)")
    else:
        recovery["clock"] = 0.0
        basis["clock"] = "SRAM clocks already gated"
    for group in ("sram_other", "registers", "repeaters", "logic", "hold", "other"):
        recovery[group] = 0.0
        basis[group] = "no change planned"
    recovery["unlisted"] = 0.0
    basis["unlisted"] = "not drawn; counted for the IR drop" if unlisted > TOLERANCE_MW else "none"

    return {"name": figures["design"], "figures": figures, "groups": groups, "sub_rows": sub_rows,
            "recovery": recovery, "basis": basis, "labels": BANK_GROUPS, "notes": [spare_note(rows, clock_set)]}


# Top
def read_connectivity(def_path):
    """Components, port directions and each net's pins from a DEF."""
    components = {}
    directions = {}
    nets = []
    section = None
    statement = []
    pin_name = None
    try:
        with open(def_path) as file:
            for line in file:
                if section is None:
                    for keyword in ("COMPONENTS", "PINS", "NETS"):
                        if line.startswith(keyword + " "):
                            section = keyword
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        components[match.group(1).replace("\\", "")] = match.group(2)
                elif section == "PINS":
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if match:
                        pin_name = match.group(1).replace("\\", "")
                    match = re.search(r"\+\s+DIRECTION\s+(\S+)", line)
                    if match and pin_name:
                        directions[pin_name] = match.group(1)
                else:
                    if line.lstrip().startswith("- "):
                        statement = []
                    if statement is None:
                        continue
                    statement.append(line)
                    if "+" in line or line.rstrip().endswith(";"):
                        head = " ".join(statement).split("+", 1)[0]
                        nets.append([(inst.replace("\\", ""), pin.replace("\\", ""))
                                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
                        statement = None
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    if not components or not nets:
        fail(f"{def_path} holds no components or nets")
    return components, directions, nets


def first_match(rules, name, default=None):
    for pattern, group in rules:
        if pattern.match(name):
            return group
    return default


class Attribution:
    """Group of each top cell that is not named by module, from its loads."""

    def __init__(self, components, directions, nets, bank_cell, bank_directions):
        self.components = components
        self.loads = defaultdict(list)
        for pins in nets:
            drivers = []
            loads = []
            for inst, pin in pins:
                if inst == "PIN":
                    (loads if directions.get(pin) == "OUTPUT" else drivers).append((inst, pin))
                elif components.get(inst) == bank_cell:
                    base = re.sub(r"\[\d+\]$", "", pin)
                    is_output = bank_directions.get(pin, bank_directions.get(base)) == "OUTPUT"
                    (drivers if is_output else loads).append((inst, pin))
                else:
                    (drivers if pin in OUTPUT_PINS else loads).append((inst, pin))
            for inst, _ in drivers:
                if inst != "PIN":
                    self.loads[inst].extend(loads)
        self.bank_cell = bank_cell
        self.memo = {}

    def named(self, inst):
        cell = self.components.get(inst, "")
        if cell == self.bank_cell:
            return None
        group = first_match(TOP_MODULES, inst)
        if group is None and REGISTER.match(cell):
            group = "other"
        return group

    def load_group(self, inst, pin):
        if inst == "PIN":
            return first_match(TOP_PORTS, pin, "other")
        if self.components.get(inst) == self.bank_cell:
            return first_match(BANK_PINS, pin, "other")
        return self.named(inst) or self.group(inst)

    def group(self, inst):
        if inst in self.memo:
            return self.memo[inst] or "other"
        self.memo[inst] = None
        votes = Counter(self.load_group(load, pin) for load, pin in self.loads.get(inst, []))
        order = [group for group, _ in TOP_GROUPS]
        result = min(votes, key=lambda group: (-votes[group], order.index(group))) if votes else "other"
        self.memo[inst] = result
        return result


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def kind(cell):
    if REGISTER.match(cell):
        return "registers"
    if BUFFER.match(cell):
        return "buffers"
    return "logic"


def bus_shares(rows, activity, run, clock):
    """Share of cycles with a transfer on each bus, and its data bits' toggles a cycle."""
    frequency = activity[clock][0] / 2
    names = [row[0] for row in rows if REGISTER.match(row[1])]
    shares = {}
    for group, (valid, data) in BUSES.items():
        lanes = defaultdict(float)
        toggles = []
        for name in names:
            match = valid.match(name)
            if match:
                lanes[match.group(1)] += register_high(activity, name, run)
            elif data.match(name):
                rate = register_rate(activity, name, run)
                if rate > 0:
                    toggles.append(rate / frequency)
        if not lanes:
            fail(f"the top's table holds no valid register of the {group} bus")
        shares[group] = (sum(lanes.values()) / len(lanes), sum(toggles) / len(toggles) if toggles else 0.0, len(lanes))
    return shares


def register_high(activity, name, run):
    if f"{name}.Q" in activity:
        return activity[f"{name}.Q"][1]
    return 1.0 - pin_activity(activity, name, "QN", run)[1]


def register_rate(activity, name, run):
    if f"{name}.Q" in activity:
        return activity[f"{name}.Q"][0]
    return pin_activity(activity, name, "QN", run)[0]


def top_level(args, bank):
    figures = read_report(args.top_run, ["power_mw", "macro_power_mw"])
    rows, physical = read_instances(args.top_run)
    macro_cells, _ = macro_libraries(args.top_run)
    activity = read_activity(args.top_run)
    if args.clock not in activity:
        fail(f"{args.top_run}/activity/activity.tcl has no activity for the port {args.clock}")
    clock_set = set(clock_cells(args.top_def)) | set(gates(args.top_def))
    names = {row[0] for row in rows}
    missing = [name for name in clock_set if name not in names]
    if missing:
        fail(f"{len(missing)} clock cells of {args.top_def} are not in the top's table, such as {missing[0]}")

    components, directions, nets = read_connectivity(args.top_def)
    _, bank_directions, _ = read_connectivity(args.bank_def)
    attribution = Attribution(components, directions, nets, bank["name"], bank_directions)
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    kinds = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0.0]))
    banks = 0
    for name, cell, internal, switching, leakage, total in rows:
        dynamic = internal + switching
        if cell == bank["name"]:
            banks += 1
            continue
        if cell in macro_cells:
            group, sub = "other", None
        elif name in clock_set:
            group = "clock"
            sub = "gates" if cell.startswith("ICG") else "buffers" if name.startswith("clkbuf_") else "trunk"
        elif HOLD.match(name):
            group, sub = "hold", None
        else:
            group = attribution.named(name) or attribution.group(name)
            sub = kind(cell)
        add(groups[group], dynamic, leakage)
        if sub:
            add(kinds[group][sub], dynamic, leakage)
    groups["other"][0] += physical
    if banks == 0:
        fail(f"the top's table holds no {bank['name']} instance")

    macro_rows = sum(row[5] for row in rows if row[1] in macro_cells)
    unlisted = figures["macro_power_mw"] - macro_rows
    add(groups["unlisted"], unlisted, 0.0, banks)
    per_bank = unlisted / banks
    bank_power = bank["figures"]["power_mw"]
    allowance = bank["groups"]["unlisted"][1]
    notes = [spare_note(rows, clock_set)]
    sub_rows = {}
    for group, entries in kinds.items():
        labels = CLOCK_KINDS if group == "clock" else KINDS
        sub_rows[group] = [(label, entries[key][1], entries[key][2]) for key, label in labels if key in entries]
    if abs(per_bank - bank_power) <= TOLERANCE_MW:
        sub_rows["unlisted"] = [(f"IR allowance in the banks' figure, {banks} x {allowance:.2f} mW",
                                 banks * allowance, 0.0)] if allowance > TOLERANCE_MW else []
    else:
        notes.append(f"The top's run counts each bank at {per_bank:.2f} mW, the bank's run given here "
                     f"draws {bank_power:.2f} mW, so the banks' row is the top's own figure.")

    # Recovery
    shares = bus_shares(rows, activity, args.top_run, args.clock)
    recovery = {}
    basis = {}
    bank_recovery = sum(bank["recovery"].values())
    recovery["unlisted"] = banks * bank_recovery
    basis["unlisted"] = f"{banks} x the bank's estimate"
    recovery["clock"] = (1 - TOP_CLOCK_TARGET) * groups["clock"][1]
    basis["clock"] = f"release target: at most {TOP_CLOCK_TARGET:.0%} of this figure; no change estimated"
    # A data bit that takes a new value on each transfer toggles on half of
    # them. Toggles beyond that fall on cycles without a transfer, and holding
    # the bus then saves that share of its repeaters' and logic's power. The
    # registers are clocked either way.
    for group, (share, toggles, lanes) in shares.items():
        idle = min(1.0, max(0.0, 1 - 0.5 * share / toggles)) if toggles else 0.0
        held = sum(entries[1] for key, entries in kinds[group].items() if key != "registers")
        recovery[group] = idle * held
        basis[group] = (f"transfers on {share:.1%} of cycles ({plural(lanes, 'lane')}), data bits toggle "
                        f"{toggles:.2f} a cycle: {idle:.0%} of their toggles are on idle cycles")
    for group in ("ingress", "bridge", "hold", "other"):
        recovery[group] = 0.0
        basis[group] = "no change planned"

    return {"name": figures["design"], "figures": figures, "groups": groups, "sub_rows": sub_rows,
            "recovery": recovery, "basis": basis, "labels": TOP_GROUPS, "notes": notes, "banks": banks}


# Report
def level_table(level):
    header = f"{'group':<42} {'cells':>9} {'dynamic':>8} {'leakage':>8} {'total':>8} {'share':>6} {'recovery':>9}"
    units = f"{'':<42} {'':>9} {'mW':>8} {'mW':>8} {'mW':>8} {'%':>6} {'mW':>9}"
    lines = [header, units, "-" * len(header)]
    power = level["figures"]["power_mw"]
    total = 0.0
    for key, label in level["labels"]:
        count, dynamic, leakage = level["groups"][key]
        if key == "unlisted" and count == 0 and abs(dynamic) <= TOLERANCE_MW:
            continue
        total += dynamic + leakage
        cells = f"{count:,}" if count else ""
        lines.append(f"{label:<42} {cells:>9} {dynamic:>8.2f} {leakage:>8.2f} {dynamic + leakage:>8.2f} "
                     f"{100 * (dynamic + leakage) / power:>6.1f} {level['recovery'][key]:>9.2f}")
        for sub_label, sub_dynamic, sub_leakage in level["sub_rows"].get(key, []):
            lines.append(f"  {sub_label:<50} {sub_dynamic:>8.2f} {sub_leakage:>8.2f} {sub_dynamic + sub_leakage:>8.2f}")
    lines.append("-" * len(header))
    recovered = sum(level["recovery"].values())
    lines.append(f"{'total':<42} {'':>9} {'':>8} {'':>8} {total:>8.2f} {100 * total / power:>6.1f} {recovered:>9.2f}")
    lines.append(f"{'power_mw of the run':<42} {'':>9} {'':>8} {'':>8} {power:>8.2f}")
    if abs(total - power) > TOLERANCE_MW:
        fail(f"{level['name']}: the groups sum to {total:.3f} mW, the run's power_mw is {power:.3f} mW")
    lines.append("")
    lines.append("Recovery rests on:")
    for key, label in level["labels"]:
        if key in level["basis"] and (key != "unlisted" or level["groups"][key][0] or level["groups"][key][1]):
            lines.append(f"  {label:<42} {level['basis'][key]}")
    for note in level.get("notes", []):
        lines.append("")
        lines.append(note)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of the bank and the top by group.")
    parser.add_argument("--bank-run", required=True, help="the bank's sign-off run folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--bank-def", required=True, help="the bank's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--clock", default="core_clk", help="port of the SRAMs' clock")
    parser.add_argument("--enable", default="ce_in", help="SRAM pin that is high on a cycle with an access")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    try:
        bank = bank_level(args)
        top = top_level(args, bank)
        lines = [
            "Power by group, written by make power-breakdown (scripts/power_breakdown.py)",
            f"Bank run: {shown(args.bank_run)}",
            f"Top run:  {shown(args.top_run)}",
            f"DEFs:     {shown(args.bank_def)}, {shown(args.top_def)}",
            "Figures are the sign-off runs' own, at TT over their workload window. SRAM figures rest on a",
            "typical-only view, so they are estimates.",
            "",
            f"1. {bank['name']}",
            "",
        ] + level_table(bank) + [
            "",
            f"2. {top['name']}, own cells and {top['banks']} banks",
            "",
        ] + level_table(top)
    except PowerError as error:
        print(f"FAIL power-breakdown: {error}")
        sys.exit(1)

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
