#!/usr/bin/env python3
# Idle against full-load power from the gate-level workload

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import INSTANCE, net_name, read_netlist, statements  # noqa: E402

WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

CLASSES = {"clock_tree": "clock tree", "clock_gate": "clock gates", "register": "registers", "logic": "logic"}

# Units by instance-name prefix, first match first
UNITS = [
    (r"u_issue\.(gen_flow_pace|gen_queue_pace|flow_owed_nz|queue_owed_nz|flow_forced|queue_forced)", "epoch and sweep"),
    (r"u_epoch\.", "epoch and sweep"),
    (r"gen_lane\[", "lanes"),
    (r"u_issue\.", "issue"),
    (r"u_xbar_flow\.", "flow crossbar"),
    (r"gen_flow_bank\[", "flow banks"),
    (r"u_xbar_queue\.", "queue crossbar"),
    (r"gen_queue_bank\[", "queue banks"),
    (r"u_xbar_return\.", "return crossbar"),
    (r"gen_decide\[", "decision units"),
    (r"u_(apb|clock_mux_apb|reset_sync_apb)\.", "APB bridge"),
    (r"u_gate_", "clock gates"),
    (r"(u_reset_sync_(core|west|east)\.|rst_|tick_q|fill_port_q|fill_decide_q|init_|accepted_q|\w+_recent\[)",
     "top-level control"),
    (r"(clkbuf_|clkload|register_file_clock)", "clock tree"),
    (r"(input\d+$|output\d+$|scan_out_buffer_)", "port buffers"),
]
UNIT_ORDER = ["lanes", "issue", "flow crossbar", "flow banks", "queue crossbar", "queue banks", "return crossbar",
              "decision units", "epoch and sweep", "APB bridge", "top-level control", "clock gates", "clock tree",
              "port buffers", "unassigned"]

# Clocks of the registers and the tree: the core clock ahead of the region
# gates, each region gate, and the APB clock
CLOCK_ORDER = ["trunk", "front", "flow_north", "flow_south", "queue_north", "queue_south", "back", "pclk", "other"]
CLOCK_PORTS = {"clk": "trunk", "pclk": "pclk"}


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


def read_instances(path):
    # Rows of the instance report: name, cell, class, output pins, gate enable duty and power in W
    header = ["instance", "cell", "class", "outputs", "enable_duty", "internal", "switching", "leakage", "total"]
    if not os.path.exists(path):
        fail(f"no instance report {path}")
    rows = {}
    with open(path, newline="") as report:
        table = csv.reader(report)
        if next(table, None) != header:
            fail(f"{path} does not begin with the header {','.join(header)}")
        for number, fields in enumerate(table, 2):
            if len(fields) != len(header) or fields[2] not in list(CLASSES) + ["macro"]:
                fail(f"{path} line {number} is unreadable: {','.join(fields)[:120]}")
            try:
                power = [float(value) for value in fields[5:]]
                duty = float(fields[4]) if fields[4] else None
            except ValueError:
                fail(f"{path} line {number} has a field that is not a number: {','.join(fields)[:120]}")
            if not all(math.isfinite(value) for value in power):
                fail(f"{path} line {number} has a power that is not finite")
            if (fields[2] == "clock_gate") != (duty is not None):
                fail(f"{path} line {number} has an enable duty on a cell that is no clock gate, or none on a gate")
            rows[fields[0]] = {"cell": fields[1], "class": fields[2], "outputs": fields[3].split(),
                               "duty": duty, "power": power}
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def unit_by_name(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def bus_loads(path, rows):
    # Input buses joined by concatenation, as on the register files, which
    # the netlist reader leaves out
    loads = {}
    for statement in statements(path, "adm"):
        if "{" not in statement:
            continue
        match = INSTANCE.match(statement)
        name = net_name(match.group(2)) if match else None
        if name not in rows:
            continue
        outputs = {re.sub(r"\[\d+\]$", "", pin) for pin in rows[name]["outputs"]}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", match.group(3)):
            if pin not in outputs:
                for net in nets.split(","):
                    loads.setdefault(net_name(net), []).append(name)
    return loads


def attribute(rows, cells, netlist):
    # Drivers and loads of every net
    drivers = {}
    loads = bus_loads(netlist, rows)
    for name, row in rows.items():
        for pin, net in cells[name][1].items():
            if pin in row["outputs"]:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    # Give a cell without a unit prefix the unit of the named cells that its
    # outputs reach through other such cells, when they all belong to one
    units = {name: unit_by_name(name) for name in rows}
    for name, row in rows.items():
        if units[name] is None and row["class"] == "clock_tree":
            units[name] = "clock tree"
    reach = {}
    for start in rows:
        if units[start] is not None or start in reach:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name not in reach:
                reach[name] = None
                pending = [load for net in (cells[name][1].get(pin) for pin in rows[name]["outputs"]) if net
                           for load in loads.get(net, []) if units[load] is None and load not in reach]
                if pending:
                    stack.extend(pending)
                    continue
            stack.pop()
            if reach[name] is not None:
                continue
            found = set()
            for pin in rows[name]["outputs"]:
                for load in loads.get(cells[name][1].get(pin), []):
                    found |= {units[load]} if units[load] is not None else (reach.get(load) or set())
            reach[name] = found
    by_fanout = 0
    for name, found in reach.items():
        if found and len(found) == 1:
            units[name] = next(iter(found))
            by_fanout += 1
        else:
            units[name] = "unassigned"

    # Trace the clock pin of every register, gate and tree cell back to its root
    roots = {}

    def root(net):
        seen = []
        while net in drivers and net not in roots:
            seen.append(net)
            driver = drivers[net]
            gate = re.match(r"u_gate_(\w+)\.", driver)
            if rows[driver]["class"] == "clock_gate" and gate:
                roots[net] = gate.group(1)
            elif driver.startswith("u_clock_mux_apb."):
                # The test clock mux passes pclk in mode func
                roots[net] = "pclk"
            elif rows[driver]["class"] == "clock_tree":
                inputs = [other for pin, other in cells[driver][1].items() if pin not in rows[driver]["outputs"]]
                if len(inputs) != 1:
                    roots[net] = "other"
                else:
                    net = inputs[0]
                    continue
            else:
                roots[net] = "other"
            break
        found = roots.get(net, CLOCK_PORTS.get(net, "other"))
        for passed in seen:
            roots[passed] = found
        return found

    clocks = {}
    for name, row in rows.items():
        pins = cells[name][1]
        if row["class"] in ("register", "clock_gate"):
            clocks[name] = root(pins["CLK"]) if "CLK" in pins else "other"
        elif row["class"] == "clock_tree":
            clocks[name] = root(pins[row["outputs"][0]])
        else:
            clocks[name] = "none"
    return units, clocks, by_fanout


def breakdown(name, path, cells, netlist, groups):
    # Sum the instance report by unit, class and clock
    rows = read_instances(path)
    missing = set(cells) - set(rows)
    extra = set(rows) - set(cells)
    if missing or extra:
        fail(f"{path} lacks {len(missing)} instances of the netlist and has {len(extra)} that it does not hold,"
             f" such as {sorted(missing | extra)[0]}")
    units, clocks, by_fanout = attribute(rows, cells, netlist)
    sums = {}
    for instance, row in rows.items():
        if row["class"] == "macro":
            continue
        key = (units[instance], row["class"], clocks[instance])
        entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(row["power"]):
            entry[index + 1] += value

    # The classes must add up to the report's groups
    cells_total = groups["total"] - groups["macro"] - groups["pad"]
    by_class = {cls: sum(entry[4] for key, entry in sums.items() if key[1] == cls) for cls in CLASSES}
    macro = sum(row["power"][3] for row in rows.values() if row["class"] == "macro")
    pairs = [("clock", by_class["clock_tree"] + by_class["clock_gate"]), ("sequential", by_class["register"]),
             ("combinational", by_class["logic"]), ("macro", macro)]
    for group, value in pairs:
        if abs(value - groups[group]) > 1e-3 * max(cells_total, 1e-12):
            fail(f"{name}: the instances give {value * 1e3:.6f} mW for the {group} group,"
                 f" the design report {groups[group] * 1e3:.6f} mW")
    named = sum(1 for instance in rows if unit_by_name(instance))
    print(f"idle-power: {name}: {len(rows)} instances, {named} named by unit, {by_fanout} placed by their fanout,"
          f" {sum(1 for unit in units.values() if unit == 'unassigned')} unassigned; classes match the design report")
    duties = {instance: row["duty"] for instance, row in rows.items() if row["class"] == "clock_gate"}
    return sums, duties


def write_breakdown(build, results, duties):
    path = os.path.join(build, "breakdown.csv")
    with open(path, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["window", "unit", "class", "clock", "cells", "internal_mw", "switching_mw", "leakage_mw",
                        "total_mw"])
        for window, sums in results.items():
            for (unit, cls, clock), entry in sorted(sums.items(), key=lambda item: (
                    UNIT_ORDER.index(item[0][0]), list(CLASSES).index(item[0][1]), item[0][2])):
                table.writerow([window, unit, CLASSES[cls], clock, entry[0]] + [f"{value * 1e3:.6f}"
                                                                                 for value in entry[1:]])
    gates = os.path.join(build, "gates.csv")
    with open(gates, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["window", "gate", "enable_duty"])
        for window, found in duties.items():
            for gate, duty in sorted(found.items()):
                table.writerow([window, gate, f"{duty:.3f}"])
    return path, gates


def print_breakdown(results, duties):
    windows = list(results)

    def total(window, test):
        return 1e3 * sum(entry[4] for key, entry in results[window].items() if test(key))

    def count(window, test):
        return sum(entry[0] for key, entry in results[window].items() if test(key))

    def line(label, values, extra=""):
        print(f"idle-power:   {label:<22}" + "".join(f"{value:>10.3f}" for value in values) + extra)

    heading = "".join(f"{window + ' mW':>10}" for window in windows)
    print(f"idle-power: standard-cell power by class\nidle-power:   {'class':<22}{heading}{'idle/load':>11}")
    for cls, label in CLASSES.items():
        values = [total(window, lambda key: key[1] == cls) for window in windows]
        line(label, values, f"{100 * values[-1] / values[0]:>10.1f}%" if values[0] > 0 else "")
    values = [total(window, lambda key: True) for window in windows]
    line("all standard cells", values, f"{100 * values[-1] / values[0]:>10.2f}%")

    print(f"idle-power: standard-cell power by unit\nidle-power:   {'unit':<22}{'cells':>10}{heading}"
          f"{'registers':>11}{'logic':>10}{'tree+gate':>10}  (last three at idle)")
    for unit in UNIT_ORDER:
        cells = count(windows[0], lambda key: key[0] == unit)
        if cells == 0:
            continue
        values = [total(window, lambda key: key[0] == unit) for window in windows]
        parts = [total(windows[-1], lambda key: key[0] == unit and key[1] == "register"),
                 total(windows[-1], lambda key: key[0] == unit and key[1] == "logic"),
                 total(windows[-1], lambda key: key[0] == unit and key[1] in ("clock_tree", "clock_gate"))]
        print(f"idle-power:   {unit:<22}{cells:>10}" + "".join(f"{value:>10.3f}" for value in values)
              + f" {parts[0]:>10.3f}{parts[1]:>10.3f}{parts[2]:>10.3f}")

    print(f"idle-power: registers, clock tree and gates by clock\nidle-power:   {'clock':<22}{'registers':>10}"
          f"{'tree cells':>11}" + "".join(f"{window + ' mW':>10}" for window in windows)
          + "".join(f"{window + ' en':>10}" for window in windows) + "  (en: gate enabled)")
    for clock in CLOCK_ORDER:
        registers = count(windows[0], lambda key: key[2] == clock and key[1] == "register")
        tree = count(windows[0], lambda key: key[2] == clock and key[1] in ("clock_tree", "clock_gate"))
        if registers + tree == 0:
            continue
        values = [total(window, lambda key: key[2] == clock and key[1] != "logic") for window in windows]
        gate = f"u_gate_{clock}.u_icg"
        enabled = "".join(f"{100 * duties[window][gate]:>9.1f}%" if gate in duties[window] else f"{'-':>10}"
                          for window in windows)
        print(f"idle-power:   {clock:<22}{registers:>10}{tree:>11}" + "".join(f"{value:>10.3f}" for value in values)
              + enabled)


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
    return cells, groups


def finish(power, results, duties, build, limit):
    # Write and print the breakdown, then judge the ratio
    if results:
        path, gates = write_breakdown(build, results, duties)
        print_breakdown(results, duties)
        print(f"idle-power: breakdown in {path}, gate enables in {gates}")
    return judge(power, limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulation")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sta")
    parser.add_argument("--reports", help="judge the two windows' reports in this folder, without simulation")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--period-ns", default="1")
    parser.add_argument("--netlist", help="the final netlist; with --reports, split the reports by unit and class")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    args = parser.parse_args()
    power = {}
    results = {}
    duties = {}
    if args.reports:
        cells = read_netlist(args.netlist, "adm")[0] if args.netlist else None
        if not cells:
            print("idle-power: no netlist given, so the windows are judged without a breakdown")
        for name in WINDOWS:
            power[name], groups = cell_power(name, os.path.join(args.reports, f"{name}_power.rpt"))
            if cells:
                path = os.path.join(args.reports, f"{name}_instances.csv")
                results[name], duties[name] = breakdown(name, path, cells, args.netlist, groups)
        return finish(power, results, duties, args.build, args.limit_pct)
    if not args.simulation or not args.sta or not args.netlist:
        fail("give --simulation, --sta and --netlist, or --reports")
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
    print(f"idle-power: reading {args.netlist}")
    cells = read_netlist(args.netlist, "adm")[0]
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
                   POWER_REPORT=os.path.join(args.build, f"{name}_power.rpt"),
                   POWER_INSTANCES=os.path.join(args.build, f"{name}_instances.csv"))
        # Drop the reports of an earlier run, so that a failed run leaves none to read
        for stale in (env["POWER_REPORT"], env["POWER_INSTANCES"]):
            if os.path.exists(stale):
                os.remove(stale)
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
        power[name], groups = cell_power(name, env["POWER_REPORT"])
        results[name], duties[name] = breakdown(name, env["POWER_INSTANCES"], cells, args.netlist, groups)

    # Split each window, then judge the ratio
    return finish(power, results, duties, args.build, args.limit_pct)


if __name__ == "__main__":
    sys.exit(main())
