#!/usr/bin/env python3
# =============================================================================
# check_power_window.py : sign-off power window against the workload's run
# =============================================================================

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the workload run with the window probe")
    parser.add_argument("configs", nargs="+", help="sign-off configurations whose [power] window is checked")
    args = parser.parse_args()

    found = {}
    figures = {}
    try:
        with open(args.log) as file:
            for line in file:
                match = re.match(r"POWER_WINDOW (\w+) (-?[\d.]+)\s*$", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
                match = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        sys.exit(f"check_power_window: {error}")
    for key in ("from_ns", "to_ns", "lookups_per_kcycle"):
        if key not in found:
            sys.exit(f"check_power_window: the run printed no window {key} ({args.log})")
    if "lookups_per_kcycle" not in figures:
        sys.exit(f"check_power_window: the run printed no lookups_per_kcycle figure ({args.log})")

    failed = False
    if found["lookups_per_kcycle"] != figures["lookups_per_kcycle"]:
        print(f"FAIL  the window found passes {found['lookups_per_kcycle']:.0f} lookups per 1,000 cycles, "
              f"the bench's own window {figures['lookups_per_kcycle']:.0f}")
        failed = True
    else:
        print(f"PASS  window {found['from_ns']:.1f} to {found['to_ns']:.1f} ns, "
              f"{found['lookups_per_kcycle']:.0f} lookups per 1,000 cycles as the bench's own figure")

    for path in args.configs:
        try:
            with open(path, "rb") as file:
                power = tomllib.load(file).get("power", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"check_power_window: {path}: {error}")
        for key in ("from_ns", "to_ns"):
            value = power.get(key)
            if not isinstance(value, (int, float)):
                print(f"FAIL  {path}: power.{key} is not a time ({value!r})")
                failed = True
            elif abs(value - found[key]) > 0.05:
                print(f"FAIL  {path}: power.{key} = {value}, the workload's window gives {found[key]:.1f}")
                failed = True
            else:
                print(f"PASS  {path}: power.{key} = {value}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
