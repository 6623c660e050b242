#!/usr/bin/env python3
# Scan chains of a flat netlist

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def fail(message):
    print(f"scan-chains: {message}")
    print("FAIL scan-chains: the netlist could not be traced")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def statements(path, top):
    # Split the top module into statements; escaped names end at white space
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no end")
    body = re.sub(r"//[^\n]*", "", text[start.end():end])
    current = []
    position = 0
    while position < len(body):
        if body[position] == "\\":
            stop = position
            while stop < len(body) and not body[stop].isspace():
                stop += 1
            current.append(body[position:stop] + " ")
            position = stop
        elif body[position] == ";":
            yield "".join(current)
            current = []
            position += 1
        else:
            current.append(body[position])
            position += 1


def read_netlist(path, top):
    cells = {}
    loads = {}
    aliases = {}
    for statement in statements(path, top):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "reg") or statement.lstrip().startswith("("):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unreadable statement: {statement.strip()[:120]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        if body.strip() and not pins:
            fail(f"unreadable connections of {name}")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="adm")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--args", required=True, help="plusargs file for the shift simulation")
    args = parser.parse_args()

    try:
        cells, loads, aliases = read_netlist(args.netlist, args.top)
    except OSError as error:
        fail(str(error))
    scan_flops = {name for name, (master, pins) in cells.items() if "SI" in pins and "QN" in pins}
    print(f"scan-chains: {len(cells)} instances, {len(scan_flops)} scan flops in {args.netlist}")

    # Each port alias points from scan_out[i] to the net that drives it
    outputs = {}
    for index in range(args.chains):
        port = f"scan_out[{index}]"
        outputs[aliases.get(port, port)] = index

    def terminals(net, inverted, seen):
        # Follow buffers and inverters from a net to scan inputs and scan outputs
        found = []
        if net in outputs:
            found.append(("out", outputs[net], inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" and name in scan_flops:
                found.append(("flop", name, inverted))
            elif pin == "A" and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                if name in seen:
                    continue
                seen.add(name)
                found.extend(terminals(pins["Y"], inverted ^ bool(INVERTER.match(master)), seen))
        return found

    # Walk every chain from its scan input
    on_chains = set()
    lines = []
    missed = 0
    for index in range(args.chains):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        end = None
        while True:
            found = terminals(net, False, set())
            if len(found) != 1:
                print(f"scan-chains: chain {index} reaches {len(found)} ends from net {net}")
                missed += 1
                break
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "out":
                end = target
                break
            if target in on_chains:
                print(f"scan-chains: chain {index} reaches {target} a second time")
                missed += 1
                break
            on_chains.add(target)
            length += 1
            inversions += 1
            net = cells[target][1]["QN"]
        if end != index:
            print(f"scan-chains: chain {index} does not end at scan_out[{index}]")
            missed += 1
            continue
        print(f"scan-chains: chain {index}: {length} flops, {inversions} inversions, parity {inversions % 2}")
        lines.append(f"+length{index}={length}\n+parity{index}={inversions % 2}\n")

    off_chains = len(scan_flops - on_chains)
    if off_chains:
        print(f"scan-chains: {off_chains} scan flops are on no chain")
        missed += 1
    if missed:
        print(f"FAIL scan-chains: {missed} faults in the chains")
        return 1
    with open(args.args, "w") as plusargs:
        plusargs.write(f"+chains={args.chains}\n")
        plusargs.writelines(lines)
    print(f"PASS scan-chains: {args.chains} chains hold all {len(on_chains)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
