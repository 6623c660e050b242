#!/usr/bin/env python3
# Delay cells of a layout by the pins they serve and the stage that put them in

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DEPTH = 8


def fail(message):
    print(f"FAIL delay-cells: {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances with their master and pins, and each net's loads."""
    text = open(path).read()
    body = text[text.find(";") + 1:]
    instances = {}
    loads = defaultdict(list)
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M))
    outputs = set()
    for group in ports:
        outputs.update(name.strip() for name in group.split(","))
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, pins = match.group(1), match.group(2), match.group(3)
        connections = dict(CONNECTION.findall(pins))
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if not net or pin in OUTPUTS or pin.endswith("_out"):
                continue
            for bit in net.strip("{}").split(","):
                loads[bit.strip()].append((name, pin))
    if not instances:
        fail(f"no instance in {path}")
    return instances, loads, outputs


def kind_of(master, pin):
    if master.startswith("fakeregfile"):
        if pin.startswith("wdata"):
            return "register-file write data"
        if pin.startswith(("waddr", "raddr")):
            return "register-file address"
        if pin in ("wen_in", "ren_in"):
            return "register-file enable"
        return "register-file other"
    if master.startswith("ICG"):
        return "clock-gate enable"
    if master.startswith(("SDF", "DFF", "ASYNC")):
        return {"SI": "scan link", "D": "register end", "SE": "scan enable"}.get(pin, "register other")
    return ""


def served(instances, loads, outputs, start):
    """Kinds of end that the cell's output reaches within a few cells of logic."""
    master, connections = instances[start]
    net = connections.get("Y")
    kinds = set()
    queue = deque([(net, 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if net in seen or net is None:
            continue
        seen.add(net)
        if net in outputs or net.split("[")[0] in outputs:
            kinds.add("port")
        for name, pin in loads.get(net, []):
            load_master, load_connections = instances[name]
            kind = kind_of(load_master, pin)
            if kind:
                kinds.add(kind)
            elif depth < DEPTH:
                for output in OUTPUTS:
                    if output in load_connections:
                        queue.append((load_connections[output], depth + 1))
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage's DEF, in order, to tell which stage put each cell in")
    parser.add_argument("--cells", default="HB")
    parser.add_argument("--hold-sources", default="branch_hold,end_hold",
                        help="names of the cells that hold repair put in, counted against --max-hold")
    parser.add_argument("--max-hold", type=int, help="most cells put in for hold")
    args = parser.parse_args()

    instances, loads, outputs = read_netlist(args.netlist)
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        names = set(re.findall(r"^\s*-\s+(\S+)\s+\S+", open(path).read().split("END COMPONENTS")[0], re.M))
        if not names:
            fail(f"no component in {path}")
        stages.append((name, {name_.replace("\\", "") for name_ in names}))

    table = Counter()
    by_stage = Counter()
    total = 0
    for name, (master, connections) in instances.items():
        if not master.startswith(args.cells):
            continue
        total += 1
        source = re.sub(r"\d+$", "", name.split(".")[-1]) or "unnamed"
        kinds = served(instances, loads, outputs, name)
        for order in ("register-file write data", "register-file address", "register-file enable", "clock-gate enable",
                      "port", "scan link", "register end", "scan enable"):
            if order in kinds:
                kind = order
                break
        else:
            kind = "other" if kinds else "none found"
        table[(source, kind)] += 1
        plain = name.replace("\\", "")
        stage = next((stage_name for stage_name, names in stages if plain in names), "final")
        by_stage[(source, stage)] += 1

    print(f"delay-cells: {total} cells named {args.cells}* in {args.netlist}")
    sources = sorted({source for source, _ in table})
    kinds = sorted({kind for _, kind in table})
    print(f"{'served pin':28s}" + "".join(f"{source:>12s}" for source in sources) + f"{'all':>8s}")
    for kind in kinds:
        row = [table[(source, kind)] for source in sources]
        print(f"{kind:28s}" + "".join(f"{count:12d}" for count in row) + f"{sum(row):8d}")
    print(f"{'all':28s}" + "".join(f"{sum(table[(source, kind)] for kind in kinds):12d}" for source in sources)
          + f"{total:8d}")
    if stages:
        names = [stage_name for stage_name, _ in stages] + ["final"]
        print()
        print(f"{'first seen in':28s}" + "".join(f"{source:>12s}" for source in sources))
        for stage_name in names:
            print(f"{stage_name:28s}" + "".join(f"{by_stage[(source, stage_name)]:12d}" for source in sources))
    hold = sum(count for (source, _), count in table.items() if source in args.hold_sources.split(","))
    print(f"FIGURE hold_cells {hold}")
    if args.max_hold is not None and hold > args.max_hold:
        fail(f"{hold} cells named {args.hold_sources} put in for hold, more than {args.max_hold}")
    print(f"PASS delay-cells: {hold} cells put in for hold by {args.hold_sources}"
          + (f", at most {args.max_hold}" if args.max_hold is not None else ""))


if __name__ == "__main__":
    main()
