#!/usr/bin/env python3
# Register-file clock gates in a netlist

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
PORTS = (("rclk", "ren_in"), ("wclk", "wen_in"))

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def cannot_run(message):
    print(f"check-regfile-gates: {message}")
    print("FAIL check-regfile-gates: the check could not run")
    sys.exit(1)


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Read every instance with its single-net pins
def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(),]*?)\s*\)")
    instances = {}
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: identifier(net) for pin, net in connection.findall(match.group(3))}
        instances[identifier(match.group(2))] = (match.group(1), pins)
    if not instances:
        cannot_run(f"no instances in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--regfiles", type=int, required=True)
    parser.add_argument("--other-gates", type=int, required=True)
    parser.add_argument("--test-enable", default="scan_en")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)

    # Follow a net back through buffers and inverters to the net that feeds them, and say whether
    # an odd number of inverters lies between
    def source(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, cell, pin = drivers[net]
            if not re.match(r"(BUF|HB|INV)\w*_ASAP7", cell) or "A" not in instances[name][1]:
                break
            inverted ^= cell.startswith("INV")
            net = instances[name][1]["A"]
        return net, inverted

    regfiles = sorted(name for name, (cell, _) in instances.items() if cell.startswith("fakeregfile_"))
    gates = sorted(name for name, (cell, _) in instances.items() if cell.startswith("ICG"))
    print(f"check-regfile-gates: {len(regfiles)} register files, {len(gates)} clock gates in {args.netlist}")
    result("regfiles", len(regfiles) == args.regfiles, f"{len(regfiles)} register files, {args.regfiles} expected")

    # Trace each clock pin to its gate and compare the gate's enable with the pin's enable
    port_gates = set()
    for regfile in regfiles:
        pins = instances[regfile][1]
        for clock_pin, enable_pin in PORTS:
            where = f"{regfile}/{clock_pin}"
            if clock_pin not in pins or enable_pin not in pins:
                result("pins", False, f"{regfile} lacks {clock_pin} or {enable_pin}")
                continue
            clock_source, clock_inverted = source(pins[clock_pin])
            driver = None if clock_inverted else drivers.get(clock_source)
            if driver is None or not driver[1].startswith("ICG") or driver[2] != "GCLK":
                result("gate", False, f"{where} is driven by {driver[1] if driver else 'no cell'}, not a clock gate")
                continue
            gate, cell, _ = driver
            gate_pins = instances[gate][1]
            if gate in port_gates:
                result("gate", False, f"{where}: {gate} drives another register-file clock pin too")
            port_gates.add(gate)
            enable = gate_pins.get("ENA")
            same = enable == pins[enable_pin]
            through_buffers = enable is not None and source(enable) == source(pins[enable_pin])
            result("enable", same or through_buffers,
                   f"{where} from {gate} ({cell}), ENA {enable}, {enable_pin} {pins[enable_pin]}"
                   + ("" if same else ", one source through buffers or inverter pairs" if through_buffers else ""))
            clock_source, clock_inverted = source(gate_pins.get("CLK", ""))
            clock = None if clock_inverted else drivers.get(clock_source)
            result("clock", clock is not None and clock[1].startswith("ICG") and clock[0] not in port_gates,
                   f"{gate} CLK from {clock[0] if clock else 'no cell'}")
            test_enable = gate_pins.get("SE")
            result("test-enable", test_enable is not None and source(test_enable) == (args.test_enable, False),
                   f"{gate} SE {test_enable}")

    expected = 2 * args.regfiles
    result("port-gates", len(port_gates) == expected, f"{len(port_gates)} gates on register-file clock pins, {expected} expected")
    result("other-gates", len(gates) - len(port_gates) == args.other_gates,
           f"{len(gates) - len(port_gates)} other clock gates, {args.other_gates} expected")

    if failures:
        print(f"FAIL check-regfile-gates: {failures} failed")
        sys.exit(1)
    print("PASS check-regfile-gates")


main()
