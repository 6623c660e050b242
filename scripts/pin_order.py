#!/usr/bin/env python3
# Pin order of adm

import argparse
import os
import re
import sys

SITE = 0.054
HORIZONTAL_PITCH = 0.048
HORIZONTAL_OFFSET = 0.012
VERTICAL_PITCH = 0.048
VERTICAL_OFFSET = 0.012
LANES = 4

# Fields of one lane on the west edge, south to north, with their widths
WEST_FIELDS = [("desc_valid", 1), ("desc_ready", 1), ("desc_tag", 8), ("desc_length", 14), ("desc_queue", 9),
               ("desc_hash", 32)]
EAST_FIELDS = [("dec_valid", 1), ("dec_data", 10)]
APB_PORTS = ["pclk", "presetn", "apb_sel", "apb_enable", "apb_write", "apb_addr", "apb_wdata", "apb_rdata",
             "apb_ready", "apb_slverr"]
SCAN_PORTS = ["scan_mode", "scan_en", "scan_in", "scan_out"]
CLOCK_PORTS = ["rst_n", "clk"]
NORTH_PORTS = ["bm_fill", "bm_tick"]

# Spacing along each edge, in tracks of the pin layer
WEST_PITCH = 4
EAST_PITCH = 10
APB_PITCH = 2
SCAN_PITCH = 4
NORTH_PITCH = 10
CLOCK_GAP = 40


def fail(message):
    print(f"pin-order: {message}")
    print("FAIL pin-order: no pin file written")
    sys.exit(1)


def tcl_list(text, name):
    match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
    if not match:
        fail(f"flow/settings.tcl sets no {name}")
    return [float(value) for value in match.group(1).split()]


def tcl_value(text, name):
    match = re.search(r"^set %s (\S+)" % name, text, re.M)
    if not match:
        fail(f"flow/settings.tcl sets no {name}")
    return match.group(1)


def macro_size(lef, name):
    with open(lef) as handle:
        text = handle.read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % name, text, re.S)
    if not match:
        fail(f"{lef} has no size for {name}")
    return float(match.group(1)), float(match.group(2))


def ports(verilog):
    # Ports of the top module with their widths
    with open(verilog) as handle:
        text = handle.read()
    header = re.search(r"module adm\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module adm in {verilog}")
    found = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", header.group(1)):
        found[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
    return found


def bits(name, width, low=0, count=None):
    if width == 0:
        return [name]
    count = width if count is None else count
    return [f"{name}[{index}]" for index in range(low, low + count)]


def on_track(value, offset, pitch):
    return round((value - offset) / pitch) * pitch + offset


def spread(names, centre, pitch, offset, track_pitch):
    # Centre a group on one point, one pin every pitch tracks
    step = pitch * track_pitch
    first = on_track(centre - step * (len(names) - 1) / 2, offset, track_pitch)
    return [(name, round(first + index * step, 3)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rtl", default="rtl/adm.v")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--flow-banks", type=int, default=16)
    parser.add_argument("--queue-banks", type=int, default=8)
    parser.add_argument("--output", default="flow/adm_pins.csv")
    args = parser.parse_args()

    with open(args.settings) as handle:
        settings = handle.read()
    die = tcl_list(settings, "die_box")
    core = tcl_list(settings, "core_box")
    halo_pin_side = float(tcl_value(settings, "halo_pin_side"))
    halo_core_side = float(tcl_value(settings, "halo_core_side"))
    horizontal = tcl_value(settings, "pin_layer_horizontal")
    vertical = tcl_value(settings, "pin_layer_vertical")
    flow_width, flow_height = macro_size(os.path.join(args.platform, "lef/fakeregfile_128x64.lef"),
                                         "fakeregfile_128x64")
    queue_width, queue_height = macro_size(os.path.join(args.platform, "lef/fakeregfile_64x64.lef"),
                                           "fakeregfile_64x64")
    print(f"pin-order: die {die[2]} x {die[3]} um, core {core}")

    # Channels of the macro rows, as the floorplan stage lays them out
    row = [flow_width] * (args.flow_banks // 2) + [queue_width] * (args.queue_banks // 2)
    if len(row) % 2:
        fail("an odd row is not laid out by this script")
    core_width = core[2] - core[0]
    channel_count = len(row) // 2
    channel = int((core_width - sum(row)) / channel_count / SITE + 1e-6) * SITE
    channels = []
    x = core[0]
    for pair in range(channel_count):
        x += row[2 * pair]
        channels.append((x, x + channel))
        x += channel + row[2 * pair + 1]
    core_mid = (core[0] + core[2]) / 2
    middle = min(range(channel_count), key=lambda index: abs(sum(channels[index]) / 2 - core_mid))
    print(f"pin-order: {channel_count} channels of {channel:.3f} um, middle channel {middle}")

    # Band between the macro rows on the west and east edges
    band_low = core[1] + max(flow_height, queue_height) + halo_core_side
    north_bottom = min(int((core[3] - height) / 0.048 + 1e-6) * 0.048 for height in (flow_height, queue_height))
    band_high = north_bottom - halo_core_side
    quarter = (band_high - band_low) / LANES
    print(f"pin-order: west and east band {band_low:.3f} to {band_high:.3f} um")

    top = ports(args.rtl)
    placed = []

    # Lanes, lane 0 at the south end of the band
    for edge, fields, pitch in (("west", WEST_FIELDS, WEST_PITCH), ("east", EAST_FIELDS, EAST_PITCH)):
        for lane in range(LANES):
            names = []
            for name, width in fields:
                if name not in top:
                    fail(f"rtl has no port {name}")
                total = top[name][1]
                names += bits(name, total, lane * width, width) if total else [name]
            centre = band_low + quarter * (lane + 0.5)
            for name, position in spread(names, centre, pitch, HORIZONTAL_OFFSET, HORIZONTAL_PITCH):
                placed.append((name, f"lane{lane}", edge, horizontal, position))

    # South edge: scan west of the clock, APB east of it
    def group(port_names, label, edge, channel_index, pitch):
        names = []
        for name in port_names:
            if name not in top:
                fail(f"rtl has no port {name}")
            names += bits(name, top[name][1])
        low, high = channels[channel_index]
        centre = (low + high) / 2
        result = spread(names, centre, pitch, VERTICAL_OFFSET, VERTICAL_PITCH)
        if result[0][1] < low + halo_pin_side or result[-1][1] > high - halo_pin_side:
            fail(f"group {label} does not fit the mouth of channel {channel_index}")
        for name, position in result:
            placed.append((name, label, edge, vertical, position))

    group(SCAN_PORTS, "scan", "south", middle - 1, SCAN_PITCH)
    clock_x = on_track(sum(channels[middle]) / 2, VERTICAL_OFFSET, VERTICAL_PITCH)
    placed.append(("clk", "clock", "south", vertical, round(clock_x, 3)))
    placed.append(("rst_n", "clock", "south", vertical, round(clock_x - CLOCK_GAP * VERTICAL_PITCH, 3)))
    group(APB_PORTS, "apb", "south", middle + 1, APB_PITCH)
    group(NORTH_PORTS, "buffer_manager", "north", middle, NORTH_PITCH)

    # Every port once, no two pins on one track
    names = [item[0] for item in placed]
    expected = []
    for name, (direction, width) in top.items():
        expected += bits(name, width)
    if sorted(names) != sorted(expected):
        missing = sorted(set(expected) - set(names))
        extra = sorted(set(names) - set(expected))
        fail(f"pins and ports differ: missing {missing[:8]}, extra {extra[:8]}")
    for edge in ("west", "east", "north", "south"):
        positions = sorted(item[4] for item in placed if item[2] == edge)
        for first, second in zip(positions, positions[1:]):
            if second - first < 2 * HORIZONTAL_PITCH - 1e-6:
                fail(f"{edge} edge: pins at {first} and {second} are too close")
        length = die[3] if edge in ("west", "east") else die[2]
        if positions and (positions[0] <= 0 or positions[-1] >= length):
            fail(f"{edge} edge: a pin lies off the edge")

    # Write the file
    with open(args.output, "w") as out:
        out.write("# Pin order of adm, generated by scripts/pin_order.py from the outline in flow/settings.tcl\n")
        out.write("# and the ports of rtl/adm.v. The floorplan stage places every pin at its position (um along\n")
        out.write("# the edge: y on west and east, x on north and south, pin centre); buses run in bit order\n")
        out.write("# with rising position. Regenerate with: make pin-order\n")
        out.write("pin,group,edge,layer,position_um\n")
        for name, label, edge, layer, position in placed:
            out.write(f"{name},{label},{edge},{layer},{position:.3f}\n")
    counts = {edge: sum(1 for item in placed if item[2] == edge) for edge in ("west", "east", "north", "south")}
    print(f"pin-order: {len(placed)} pins, " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))
    print(f"pin-order: wrote {args.output}")


if __name__ == "__main__":
    main()
