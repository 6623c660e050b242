#!/usr/bin/env python3
# Power of a sign-off run by class of cell

import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

CLOCK_NAMES = re.compile(r"^(clkbuf_|late_leaf|late_capture|register_file_)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"FAIL power-classes: {message}")
    sys.exit(1)


def clock_pin_energy(libs):
    """Energy per edge of each macro's clock pins, in joules, from its Liberty."""
    energy = {}
    for lib in libs:
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            fail(f"no cell in {lib}")
        for pin in ("rclk", "wclk"):
            block = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
            if not block:
                fail(f"no pin {pin} in {lib}")
            values = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block.group(1), re.S)
            if not values:
                fail(f"no rise power on {pin} in {lib}")
            numbers = [float(value) for value in values.group(1).split(",")]
            if max(numbers) != min(numbers):
                fail(f"{pin} of {cell.group(1)} has an energy that depends on slew")
            energy[(cell.group(1), pin)] = numbers[0] * 1e-12
    return energy


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed activity line: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off run with the power check")
    parser.add_argument("--macro", default="fakeregfile_")
    parser.add_argument("--limits", required=True, help="limits file whose [power] macro_mw the run added")
    args = parser.parse_args()
    run = Path(args.run)

    table = run / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    rows = []
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], float(fields[5])))
            except (IndexError, ValueError):
                fail(f"unparsed line in {table}: {line.strip()[:80]}")
            if len(fields) != 6:
                fail(f"unparsed line in {table}: {line.strip()[:80]}")
    if not rows:
        fail(f"no instance in {table}")
    libs = sorted((run / "power").glob("macro*.lib"))
    if not libs:
        fail(f"no macro Liberty in {run / 'power'}")
    energy = clock_pin_energy(libs)
    activity = read_activity(run / "activity" / "activity.tcl")

    # Sum each instance into its class
    with open(args.limits, "rb") as handle:
        added_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    classes = {name: 0.0 for name in ("register-file clock pins", "register files, the rest",
                                       "register files, fixed figure", "clock gates",
                                       "clock tree", "delay cells", "registers", "logic", "physical cells")}
    counts = {name: 0 for name in classes}
    banks = []
    for name, cell, total in rows:
        leaf = name.split(".")[-1]
        if cell.startswith(args.macro):
            clock = 0.0
            duty = {}
            for pin in ("rclk", "wclk"):
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity on {key}")
                clock += activity[key][0] * energy[(cell, pin)]
            for pin in ("ren_in", "wen_in"):
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity on {key}")
                duty[pin] = activity[key][1]
            edges = activity[f"{name}.rclk"][0] + activity[f"{name}.wclk"][0]
            banks.append((name, cell, clock, total - clock, duty["ren_in"], duty["wen_in"], edges))
            classes["register-file clock pins"] += clock
            classes["register files, the rest"] += total - clock
            classes["register files, fixed figure"] += added_mw.get(cell, 0.0) * 1e-3
            counts["register files, fixed figure"] += 1 if cell in added_mw else 0
            counts["register-file clock pins"] += 2
            counts["register files, the rest"] += 1
            continue
        if cell.startswith("ICG"):
            group = "clock gates"
        elif CLOCK_NAMES.match(leaf):
            group = "clock tree"
        elif cell.startswith("HB"):
            group = "delay cells"
        elif SEQUENTIAL.match(cell):
            group = "registers"
        elif PHYSICAL.match(cell):
            group = "physical cells"
        else:
            group = "logic"
        classes[group] += total
        counts[group] += 1
    if not banks:
        fail(f"no {args.macro}* instance in {table}")

    # A clock edge charged only when its pin's enable is high
    if "clk" not in activity:
        fail("no activity on the clock port clk")
    frequency = activity["clk"][0] / 2.0
    gated = 0.0
    for name, cell, clock, rest, read_duty, write_duty, edges in banks:
        gated += 2.0 * frequency * (read_duty * energy[(cell, "rclk")] + write_duty * energy[(cell, "wclk")])

    total = sum(classes.values())
    print(f"power-classes: {run}, clock {frequency / 1e9:.3f} GHz")
    print(f"{'class':28s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for name, power in classes.items():
        print(f"{name:28s} {counts[name]:7d} {power * 1e3:9.3f} {100.0 * power / total:6.1f}%")
    print(f"{'total':28s} {sum(counts.values()):7d} {total * 1e3:9.3f}")
    print()
    print(f"{'register file':48s} {'clock mW':>9s} {'rest mW':>8s} {'read':>6s} {'write':>6s} {'edges/cycle':>11s}")
    for name, cell, clock, rest, read_duty, write_duty, edges in banks:
        print(f"{name:48s} {clock * 1e3:9.3f} {rest * 1e3:8.3f} {read_duty:6.3f} {write_duty:6.3f} "
              f"{edges / frequency:11.3f}")
    clock_now = classes["register-file clock pins"]
    print()
    print(f"register-file clock pins: {clock_now * 1e3:.1f} mW now; {gated * 1e3:.1f} mW with each pin's edges "
          f"only while its enable is high; total {total * 1e3:.1f} mW would be {(total - clock_now + gated) * 1e3:.1f} mW")
    print("PASS power-classes")


if __name__ == "__main__":
    main()
