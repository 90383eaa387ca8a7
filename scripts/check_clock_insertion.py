#!/usr/bin/env python3
# =============================================================================
# check_clock_insertion.py : clock insertion read from each level's timing views
# =============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group(0)
        yield word[1:-1] if word.startswith('"') else word, line


def parse(path):
    with open(path) as file:
        stream = list(tokens(file.read()))
    root = Group("", [], 0)
    stack = [root]
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(stream) or stream[index][0] != word:
            found = stream[index] if index < len(stream) else ("end of file", stream[-1][1])
            raise LibertyError(f"{path} line {found[1]}: expected '{word}', found '{found[0]}'")
        index += 1

    while index < len(stream):
        word, line = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path} line {line}: unmatched '}}'")
            stack.pop()
            index += 1
            continue
        index += 1
        if index >= len(stream):
            raise LibertyError(f"{path} line {line}: statement '{word}' cut short")
        separator = stream[index][0]

        # Simple attribute
        if separator == ":":
            index += 1
            value = []
            while index < len(stream) and stream[index][0] not in (";", "}"):
                value.append(stream[index][0])
                index += 1
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            stack[-1].attributes[word] = " ".join(value)
            continue

        # Group or complex attribute
        if separator != "(":
            raise LibertyError(f"{path} line {line}: cannot read '{word} {separator}'")
        index += 1
        args = []
        while index < len(stream) and stream[index][0] != ")":
            if stream[index][0] != ",":
                args.append(stream[index][0])
            index += 1
        expect(")")
        if index < len(stream) and stream[index][0] == "{":
            index += 1
            group = Group(word, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            stack[-1].attributes.setdefault(word, args)
    if len(stack) != 1:
        raise LibertyError(f"{path}: group '{stack[-1].name}' from line {stack[-1].line} is not closed")
    return root


def numbers(args, where):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: values are not numbers: {' '.join(args)}")


def interpolate(index, values, edge, where):
    if len(index) != len(values) or len(index) < 2:
        raise LibertyError(f"{where}: {len(values)} values against {len(index)} index points")
    if not index[0] <= edge <= index[-1]:
        raise LibertyError(f"{where}: edge {edge} ps is outside the table's {index[0]} to {index[-1]} ps")
    for left in range(len(index) - 1):
        low, high = index[left], index[left + 1]
        if low <= edge <= high:
            share = (edge - low) / (high - low)
            return values[left] + share * (values[left + 1] - values[left])
    raise LibertyError(f"{where}: index points are not ascending")


def tree_path(library, pin, kind, edge, where):
    # Sinks reached through an odd number of inversions would give a negative
    # unate group, whose rising output follows the falling clock edge. No tree
    # of this design has them, so one is taken as a view that is not understood.
    groups = [timing for timing in pin.children("timing") if timing.attributes.get("timing_type") == kind]
    senses = sorted(timing.attributes.get("timing_sense", "") for timing in groups)
    if senses != ["positive_unate"]:
        raise LibertyError(f"{where}: expected one positive unate {kind} group, found {senses or 'none'}")
    tables = groups[0].children("cell_rise")
    if len(tables) != 1:
        raise LibertyError(f"{where}: {kind} has {len(tables)} cell_rise tables")
    table = tables[0]
    values = numbers(table.attributes.get("values", []), where)
    if "index_1" in table.attributes:
        index = numbers(table.attributes["index_1"], where)
    else:
        templates = [group for group in library.children("lu_table_template") if group.args == table.args]
        if len(templates) != 1 or "index_1" not in templates[0].attributes:
            raise LibertyError(f"{where}: no index for template {' '.join(table.args)}")
        if templates[0].attributes.get("variable_1") != "input_net_transition":
            raise LibertyError(f"{where}: template {' '.join(table.args)} is not indexed by input transition")
        index = numbers(templates[0].attributes["index_1"], where)
    return interpolate(index, values, edge, where)


# The figure is the view's own clock tree path on the clock pin, at the given
# edge on that pin. The view writer takes it from the latest register clock
# pin, SRAM clock pins included, and at the top adds each bank's own tree
# behind its pin from the bank's view. It carries no OCV derate, so it reads
# 5% below the timer's late arrival.
def insertion(path, clock, edge):
    root = parse(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps":
        raise LibertyError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected the level alone")
    pins = [pin for pin in cells[0].children("pin") if pin.args == [clock]]
    if len(pins) != 1:
        raise LibertyError(f"{path}: no pin {clock}")
    if pins[0].attributes.get("clock") != "true":
        raise LibertyError(f"{path}: pin {clock} is not a clock")
    where = f"{path} pin {clock}"
    latest = tree_path(library, pins[0], "max_clock_tree_path", edge, where)
    earliest = tree_path(library, pins[0], "min_clock_tree_path", edge, where)
    return cells[0].args[0], latest, earliest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--edge", type=float, default=20.0)
    parser.add_argument("--view", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "LIBERTY", "LIMIT"))
    options = parser.parse_args()

    failed = 0
    for level, corner, path, limit in options.view:
        try:
            cell, latest, earliest = insertion(path, options.clock, options.edge)
            if cell != level:
                raise LibertyError(f"{path}: cell {cell}, expected {level}")
        except (OSError, LibertyError) as error:
            print(f"FAIL {level:<10} {corner}  {error}")
            failed += 1
            continue
        if limit == "-":
            verdict, bound = "INFO", "no limit"
        else:
            over = latest > float(limit)
            failed += over
            verdict, bound = ("FAIL" if over else "PASS"), f"limit {float(limit):5.1f} ps"
        print(f"{verdict} {level:<10} {corner}  {options.clock} latest sink {latest:6.1f} ps  "
              f"earliest {earliest:6.1f} ps  at a {options.edge:g} ps edge  {bound}")

    print(f"check_clock_insertion: {len(options.view)} views, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
