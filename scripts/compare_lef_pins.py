#!/usr/bin/env python3
# =============================================================================
# compare_lef_pins.py : pin names, directions and shapes of two LEFs
# =============================================================================

import decimal
import sys


class LefError(Exception):
    pass


# Statements that take no ';' and end with their line
STANDALONE = {"PIN", "PORT", "END", "MACRO", "OBS", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA",
              "VIARULE", "NONDEFAULTRULE"}


def statements(path):
    pending = []
    start = 0
    with open(path) as file:
        for number, text in enumerate(file, 1):
            for word in text.split("#", 1)[0].replace(";", " ; ").split():
                if not pending:
                    start = number
                pending.append(word)
                if word == ";":
                    yield start, pending
                    pending = []
            if pending and pending[0] in STANDALONE:
                yield start, pending
                pending = []
    if pending:
        raise LefError(f"{path} line {start}: statement not closed: {' '.join(pending)}")


def coordinates(words, count, where):
    try:
        values = [decimal.Decimal(word).normalize() for word in words]
    except decimal.InvalidOperation:
        raise LefError(f"{where}: coordinates are not numbers: {' '.join(words)}")
    if (count and len(values) != count) or len(values) % 2 or len(values) < 4:
        raise LefError(f"{where}: {len(values)} coordinates")
    return tuple(values)


def shape(kind, layer, words, where):
    if layer is None:
        raise LefError(f"{where}: {kind} before any LAYER")
    if kind == "RECT":
        x1, y1, x2, y2 = coordinates(words, 4, where)
        return (layer, kind, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return (layer, kind, coordinates(words, 0, where))


def read_pins(path):
    pins = {}
    pin = None
    port = None
    layer = None
    for line, words in statements(path):
        keyword = words[0]
        body = words[1:-1] if words[-1] == ";" else words[1:]
        where = f"{path} line {line}"
        if pin is None:
            if keyword == "PIN":
                if len(words) != 2:
                    raise LefError(f"{where}: unparsed line: {' '.join(words)}")
                name = words[1]
                if name in pins:
                    raise LefError(f"{where}: pin {name} given twice")
                pin = {"name": name, "direction": None, "ports": []}
            continue
        where = f"{where} (pin {pin['name']})"
        if port is not None:
            if keyword == "LAYER" and len(body) == 1 and words[-1] == ";":
                layer = body[0]
            elif keyword in ("RECT", "POLYGON") and words[-1] == ";":
                port.append(shape(keyword, layer, body, where))
            elif keyword == "END" and len(words) == 1:
                pin["ports"].append(tuple(sorted(port)))
                port = None
            else:
                raise LefError(f"{where}: unparsed line: {' '.join(words)}")
        elif keyword == "DIRECTION" and len(body) == 1 and words[-1] == ";":
            pin["direction"] = body[0]
        elif keyword == "USE" and len(body) == 1 and words[-1] == ";":
            pass
        elif keyword == "PORT" and len(words) == 1:
            port = []
            layer = None
        elif keyword == "END" and words[1:] == [pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        else:
            raise LefError(f"{where}: unparsed line: {' '.join(words)}")
    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} is not closed")
    if not pins:
        raise LefError(f"{path}: no PIN section")
    return pins


def describe(port):
    return " ".join(f"{layer} {kind} ({' '.join(str(value) for value in values)})" for layer, kind, values in port)


def differences(name, first, second):
    found = []
    if first["direction"] != second["direction"]:
        found.append(f"pin {name}: DIRECTION {first['direction']} against {second['direction']}")
    first_ports = sorted(first["ports"])
    second_ports = sorted(second["ports"])
    if first_ports != second_ports:
        only_first = [port for port in first_ports if port not in second_ports]
        only_second = [port for port in second_ports if port not in first_ports]
        found.append(f"pin {name}: {len(first_ports)} against {len(second_ports)} ports, "
                     f"first has [{'; '.join(map(describe, only_first))}], "
                     f"second has [{'; '.join(map(describe, only_second))}]")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef_pins.py FIRST.lef SECOND.lef")
    first_path, second_path = sys.argv[1:]
    try:
        first = read_pins(first_path)
        second = read_pins(second_path)
    except (OSError, LefError) as error:
        print(f"compare_lef_pins: {error}")
        sys.exit(1)

    names = sorted(set(first) | set(second))
    differing = 0
    for name in names:
        if name not in second:
            found = [f"pin {name}: only in {first_path}"]
        elif name not in first:
            found = [f"pin {name}: only in {second_path}"]
        else:
            found = differences(name, first[name], second[name])
        for line in found:
            print(line)
        differing += bool(found)

    print(f"compare_lef_pins: {len(names)} pins, {differing} differ")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
