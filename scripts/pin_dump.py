#!/usr/bin/env python3
# Cell pin dump from a net dump

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist  # noqa: E402


def fail(message):
    print(f"pin-dump: {message}")
    print("FAIL pin-dump: the dump could not be converted")
    sys.exit(1)


def sta_name(name):
    # The timer escapes brackets, dividers and escapes in instance names
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="path of the netlist's instance in the dump, with /")
    parser.add_argument("--top", default="adm")
    args = parser.parse_args()

    # Read the nets of the netlist's scope from the header
    nets = {}
    ports = []
    timescale = None
    stack = []
    header_lines = 0
    with open(args.vcd) as vcd:
        for line in vcd:
            header_lines += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                timescale = line.strip()
            elif words[0] == "$scope" and len(words) >= 3:
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and "/".join(stack) == args.scope:
                width, code, name = int(words[2]), words[3], words[4]
                if width == 1 and words[5] == "$end":
                    nets[name] = code
                else:
                    ports.append(line)
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"{args.vcd} has no end of definitions")
    if not timescale or not nets:
        fail(f"no timescale or no nets under {args.scope} in {args.vcd}")
    print(f"pin-dump: {len(nets)} one-bit nets and {len(ports)} buses under {args.scope}")

    # Give every cell pin the code of its net
    cells, _, _ = read_netlist(args.netlist, args.top)
    pins = 0
    missing = 0
    used = set(line.split()[3] for line in ports)
    with open(args.output, "w") as out:
        out.write(f"{timescale}\n$scope module {args.scope.split('/')[-1]} $end\n")
        out.writelines(ports)
        for name, (master, connections) in sorted(cells.items()):
            lines = []
            for pin, net in connections.items():
                code = nets.get(net)
                if code is None:
                    if not re.match(r"^\d+'[bh]", net) and net:
                        missing += 1
                    continue
                lines.append(f"$var wire 1 {code} {pin} $end\n")
                used.add(code)
            if lines:
                out.write(f"$scope module {sta_name(name)} $end\n")
                out.writelines(lines)
                out.write("$upscope $end\n")
                pins += len(lines)
        out.write("$upscope $end\n$enddefinitions $end\n")

        # Keep the value changes of the codes in use
        kept = 0
        with open(args.vcd) as vcd:
            for number, line in enumerate(vcd, 1):
                if number <= header_lines:
                    continue
                first = line[:1]
                if first == "#" or line.startswith("$"):
                    out.write(line)
                elif first in "01xzXZ":
                    if line[1:].strip() in used:
                        out.write(line)
                        kept += 1
                elif first in "bBrR":
                    parts = line.split()
                    if len(parts) == 2 and parts[1] in used:
                        out.write(line)
                        kept += 1
    print(f"pin-dump: {pins} cell pins on {len(cells)} cells, {missing} pins on nets missing from the dump,"
          f" {kept} value changes kept")
    if pins == 0:
        fail("no cell pin found a net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
