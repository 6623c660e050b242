#!/usr/bin/env python3
# Idle against full-load power from the gate-level workload

import argparse
import os
import re
import subprocess
import sys
import time

WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(message):
    print(f"idle-power: {message}")
    print("FAIL idle-power: the check could not run")
    sys.exit(1)


def run(command, log, env=None):
    start = time.time()
    print(f"idle-power: running {' '.join(command)}")
    with open(log, "w") as out:
        code = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    print(f"idle-power: exit {code} after {time.time() - start:.0f} s, log {log}")
    with open(log) as out:
        return code, out.read()


def bench_figures(code, text, log):
    # The run must pass the bench and print both windows
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if code != 0 or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        fail(f"the workload run did not pass, see {log}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    for names in WINDOWS.values():
        for name in names:
            if name not in figures:
                fail(f"the workload printed no FIGURE {name}")
    return figures


def vcd_scopes(path):
    # Scope paths of the dump's header
    scopes = set()
    stack = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$timescale"] and words[1:2] != ["1ps"]:
                fail(f"{path} is not in picoseconds: {line.strip()}")
            if words[:1] == ["$scope"] and len(words) >= 3:
                stack.append(words[2])
                scopes.add("/".join(stack))
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    return scopes


def vcd_span(path):
    # First and last time stamps of a dump, in its own unit
    first = None
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("#"):
                first = int(line[1:])
                break
    stamps = []
    with open(path, "rb") as vcd:
        size = vcd.seek(0, os.SEEK_END)
        tail = 1 << 20
        while not stamps and tail < 2 * size + (1 << 20):
            vcd.seek(max(0, size - tail))
            stamps = re.findall(rb"^#(\d+)", vcd.read(), re.M)
            tail *= 4
    if first is None or not stamps:
        fail(f"no time stamps in {path}")
    return first, int(stamps[-1])


def group_power(path):
    # Rows of the design report: group, internal, switching, leakage, total
    groups = {}
    number = r"([-+0-9.eE]+|NaN)"
    with open(path) as report:
        for line in report:
            match = re.match(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{number}\s+{number}\s+{number}\s+{number}",
                             line)
            if match:
                if "NaN" in match.groups():
                    fail(f"NaN in {path}: {line.strip()}")
                groups[match.group(1).lower()] = float(match.group(5))
    missing = {"sequential", "combinational", "clock", "macro", "pad", "total"} - set(groups)
    if missing:
        fail(f"{path} has no rows {' '.join(sorted(missing))}")
    return groups


def judge(power, limit):
    if power["load"] <= 0:
        fail("no full-load power")
    ratio = 100.0 * power["idle"] / power["load"]
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    line = (f"idle {power['idle'] * 1e3:.3f} mW is {ratio:.2f}% of full load {power['load'] * 1e3:.3f} mW,"
            f" limit {limit:g}% (estimate: typical corner, typical-only register file models)")
    if ratio <= limit:
        print(f"PASS idle-power: {line}")
        return 0
    print(f"FAIL idle-power: {line}")
    return 1


def cell_power(name, path):
    groups = group_power(path)
    cells = groups["total"] - groups["macro"] - groups["pad"]
    print(f"idle-power: {name}: total {groups['total'] * 1e3:.3f} mW, macros {groups['macro'] * 1e3:.3f} mW,"
          f" standard cells {cells * 1e3:.3f} mW")
    print(f"FIGURE {name}_cell_power_mw {cells * 1e3:.3f}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulation")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sta")
    parser.add_argument("--reports", help="judge the two windows' reports in this folder, without simulation")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--period-ns", default="1")
    parser.add_argument("--netlist", default="build/adm/7_final.v")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    args = parser.parse_args()
    if args.reports:
        power = {name: cell_power(name, os.path.join(args.reports, f"{name}_power.rpt")) for name in WINDOWS}
        return judge(power, args.limit_pct)
    if not args.simulation or not args.sta:
        fail("give --simulation and --sta, or --reports")
    bench_args = ["+test=workload", f"+period_ns={args.period_ns}", "+verilator+rand+reset+2", "+verilator+seed+1"]

    # Find the windows in a first gate-level run
    log = os.path.join(args.build, "workload_pass1.log")
    code, text = run([args.simulation] + bench_args, log)
    figures = bench_figures(code, text, log)
    windows = {name: (float(figures[start]), float(figures[end])) for name, (start, end) in WINDOWS.items()}
    for name, (start, end) in windows.items():
        print(f"idle-power: {name} window {start:.1f} to {end:.1f} ns")
        if end <= start:
            fail(f"the {name} window is empty")

    # Dump both windows in a second run, which must repeat the first
    dumps = {name: os.path.join(args.build, f"{name}.vcd") for name in windows}
    window_args = [f"+vcd_window={dumps[name]},{start},{end}" for name, (start, end) in windows.items()]
    log = os.path.join(args.build, "workload_pass2.log")
    code, text = run([args.simulation] + bench_args + window_args, log)
    repeat = bench_figures(code, text, log)
    for names in WINDOWS.values():
        for name in names:
            if repeat[name] != figures[name]:
                fail(f"the second run moved {name} from {figures[name]} to {repeat[name]}")

    # Power of each window on the final netlist with parasitics
    scope = "TOP/adm_tb/dut"
    power = {}
    for name in windows:
        if scope not in vcd_scopes(dumps[name]):
            fail(f"scope {scope} is not in {dumps[name]}")
        first, last = vcd_span(dumps[name])
        start, end = windows[name]
        print(f"idle-power: {name}: {dumps[name]} spans {first} to {last} ps")
        if abs(first - start * 1000) > 1000 or abs(last - end * 1000) > 1000:
            fail(f"{dumps[name]} does not span the {name} window")

        # Name each cell pin in the dump as the timer names it
        pin_vcd = os.path.join(args.build, f"{name}_pins.vcd")
        log = os.path.join(args.build, f"{name}_pins.log")
        code, text = run([sys.executable, "scripts/pin_dump.py", dumps[name], args.netlist, pin_vcd, "--scope", scope],
                         log)
        print(text.strip())
        if code != 0:
            fail(f"the pin dump of the {name} window failed, see {log}")

        env = dict(os.environ)
        env.update(POWER_WINDOW=name, POWER_VCD=pin_vcd, POWER_SCOPE="dut",
                   POWER_REPORT=os.path.join(args.build, f"{name}_power.rpt"))
        log = os.path.join(args.build, f"{name}_power.log")
        code, text = run([args.sta, "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/window_power.tcl"], log, env)
        if code != 0 or re.search(r"^\[?ERROR", text, re.M):
            fail(f"the power run of the {name} window failed, see {log}")
        annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if not annotated or not unannotated:
            fail(f"no annotation summary in {log}")
        share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
        print(f"idle-power: {name}: {annotated.group(1)} pins annotated from the dump,"
              f" {unannotated.group(1)} not ({share:.1f}%)")
        if share < args.min_annotated_pct:
            fail(f"only {share:.1f}% of the pins have simulated activity, at least {args.min_annotated_pct:g}% needed")
        power[name] = cell_power(name, env["POWER_REPORT"])

    # Judge the ratio
    return judge(power, args.limit_pct)


if __name__ == "__main__":
    sys.exit(main())
