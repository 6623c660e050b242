#!/usr/bin/env python3
"""Region clocks around a core reset"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CELLS = """module INVx1_ASAP7_75t_L (output Y, input A);
    assign Y = ~A;
endmodule
module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
(* blackbox *)
module fakeregfile_64x64 (input rclk, input wclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
    input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
(* blackbox *)
module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
    input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
"""

# Activity terms of the region gate enables, left free so that only the reset terms hold a gate open
ACTIVITY = ["flow_north_op", "flow_south_op", "queue_north_op", "queue_south_op", "back_op", "flow_north_recent",
            "flow_south_recent", "queue_north_recent", "queue_south_recent", "back_recent", "drop_read"]

# Edges after the last reset edge over which the queue banks and the return path must share every edge
WINDOW = 8

PROPERTIES = f"""
  // Reset of each region and the edges around it
  reg started = 1'b0;
  reg [{WINDOW - 1}:0] reset_seen = {WINDOW}'d0;
  always @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= {{reset_seen[{WINDOW - 2}:0], rst_back & started}};
  end
  always @* begin
    if (started) begin
      assert (rst_queue_north == rst_back);
      assert (rst_queue_south == rst_back);
    end
    if ((started && rst_back) || reset_seen != {WINDOW}'d0) begin
      assert (\\u_gate_queue_north.enable  && \\u_gate_queue_south.enable  && \\u_gate_back.enable );
    end
  end
"""


def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def gates_to_enables(text):
    # Clock each gated register on the gate's own clock, loading only when the gate would pass the edge
    pattern = re.compile(r"^\s*ICGx1_ASAP7_75t_L\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
    gates = {}
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?:,|\s*$)", match.group(2), re.S))
        gates[pins["GCLK"].strip()] = (pins["CLK"].strip(), f"({pins['ENA'].strip()} | {pins['SE'].strip()})")
    text = pattern.sub("", text)

    def source(net):
        clock, enable = net, "1'b1"
        while clock in gates:
            parent, term = gates[clock]
            enable = f"{enable} & {term}"
            clock = parent
        return clock, enable

    def rewrite(match):
        net = match.group(1).strip()
        if net not in gates:
            return match.group(0)
        clock, enable = source(net)
        return f"always @(posedge {clock} )\n    if ({enable}) "

    text, count = re.subn(r"always @\(posedge (\\\S+ |\w+)\)\n\s*", rewrite, text)
    return text, len(gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--limit", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    work = os.path.abspath(os.path.join(args.work, args.name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "cells.v"), "w") as stream:
        stream.write(CELLS)

    # Flatten the block with the activity terms cut
    print(f"reset-window {args.name}: flattening the block", flush=True)
    script = ["read_verilog -sv cells.v",
              "read_verilog -sv " + " ".join(os.path.abspath(f) for f in args.rtl),
              "hierarchy -top adm",
              "proc",
              "flatten",
              "expose -input " + " ".join(f"w:{name}" for name in ACTIVITY),
              "dffunmap",
              "opt_clean",
              "write_verilog -noattr block_flat.v"]
    with open(os.path.join(work, "block.ys"), "w") as stream:
        stream.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", "block.ys"], os.path.join(work, "block_build.log"), work) != 0:
        print(f"reset-window {args.name}: FAIL, the block did not build ({work}/block_build.log)")
        return 1
    with open(os.path.join(work, "block_flat.v")) as stream:
        text = stream.read()
    text, gates = gates_to_enables(text)
    text = text.rstrip()
    text = text[:-len("endmodule")] + PROPERTIES + "endmodule\n"
    with open(os.path.join(work, "block_proof.v"), "w") as stream:
        stream.write(text)
    print(f"reset-window {args.name}: {gates} clock gates turned into load enables", flush=True)

    # Prove by induction, with only the registers that the checks read
    with open(os.path.join(work, "block.sby"), "w") as stream:
        stream.write(f"[options]\nmode prove\ndepth {args.depth}\ntimeout {args.limit}\n\n[engines]\nsmtbmc yices\n\n"
                     "[script]\nread_verilog -sv cells.v\nread_verilog -formal block_proof.v\nprep -top adm\n"
                     "delete -output adm/o:*\nopt_clean\n\n[files]\ncells.v\nblock_proof.v\n")
    print(f"reset-window {args.name}: induction to depth {args.depth}", flush=True)
    run(["sby", "-f", "block.sby"], os.path.join(work, "sby.log"), work)
    with open(os.path.join(work, "sby.log")) as stream:
        log = stream.read()
    status = re.findall(r"DONE \((\w+),", log)
    verdict = status[-1] if status else "ERROR"
    for line in log.splitlines():
        if re.search(r"summary:|Assert failed|Status returned", line):
            print("  " + line.split("] ", 1)[-1])
    print(f"reset-window {args.name}: {verdict} (log {work}/sby.log)")
    if args.expect == "pass":
        return 0 if verdict == "PASS" else 1
    return 0 if verdict == "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
