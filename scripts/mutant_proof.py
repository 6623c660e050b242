#!/usr/bin/env python3
"""Mutant equivalence by induction"""

import argparse
import os
import re
import shutil
import subprocess
import sys

# Register files, whose read data both copies take from one free value each cycle
REGFILES = {
    "fakeregfile_64x64": 6,
    "fakeregfile_128x64": 7,
}

BOXES = """(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
"""


def regfile_box(name, bits):
    return (f"(* blackbox *)\nmodule {name} (input rclk, input wclk, input ren_in, input [{bits - 1}:0] raddr_in,\n"
            f"    output [63:0] rdata_out, input wen_in, input [{bits - 1}:0] waddr_in, input [63:0] wdata_in,\n"
            f"    input [63:0] wmask_in);\nendmodule\n")


def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def build_pair(args, work):
    # Flatten each copy into one module, gold or mutant, and read the pair harness on top
    script = []
    for side, files in (("gold", args.gold), ("mutant", args.mutant)):
        script.append("read_verilog -sv boxes.v")
        defines = "".join(f" -D{define}" for define in args.define)
        script.append(f"read_verilog -sv{defines} " + " ".join(os.path.abspath(f) for f in files + args.wrapper))
        script.append(f"hierarchy -top {args.top}")
        script.append("proc")
        script.append("flatten")
        script.append(f"rename {args.top} {side}")
        script.append(f"design -stash {side}")
    script.append("design -copy-from gold -as gold gold")
    script.append("design -copy-from mutant -as mutant mutant")
    defines = "".join(f" -D{define}" for define in args.define)
    script.append(f"read_verilog -formal{defines} " + os.path.abspath(args.harness))
    script.append("hierarchy -top pair")
    script.append("proc")
    script.append("flatten")
    script.append("opt_clean")
    script.append("write_verilog -noattr pair_flat.v")
    with open(os.path.join(work, "pair.ys"), "w") as stream:
        stream.write("\n".join(script) + "\n")
    return run(["yosys", "-q", "-s", "pair.ys"], os.path.join(work, "pair_build.log"), work)


def share_regfiles(text):
    # Replace each register file pair by one free read word and checks on its inputs
    pattern = re.compile(r"^\s*(fakeregfile_\w+)\s+\\(gold|mutant)\.(\S+)\s*\((.*?)\);\n", re.M | re.S)
    found = {}
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?:,|\s*$)", match.group(4), re.S))
        found.setdefault(match.group(3), {})[match.group(2)] = pins
    text = pattern.sub("", text)
    lines = []
    for path, sides in sorted(found.items()):
        if set(sides) != {"gold", "mutant"}:
            sys.exit(f"mutant-proof: register file {path} is in one copy only")
        free = "\\regfile." + path + " "
        lines.append(f"  (* anyseq *) wire [63:0] {free};")
        for side in ("gold", "mutant"):
            lines.append(f"  assign {sides[side]['rdata_out']} = {free};")
        gold = sides["gold"]
        mutant = sides["mutant"]
        lines.append("  always @* begin")
        lines.append(f"    assert ({gold['ren_in']} == {mutant['ren_in']});")
        lines.append(f"    assert ({gold['wen_in']} == {mutant['wen_in']});")
        lines.append(f"    if ({gold['ren_in']}) assert ({gold['raddr_in']} == {mutant['raddr_in']});")
        lines.append(f"    if ({gold['wen_in']}) assert ({gold['waddr_in']} == {mutant['waddr_in']});")
        lines.append(f"    if ({gold['wen_in']}) assert ({gold['wdata_in']} == {mutant['wdata_in']});")
        lines.append(f"    if ({gold['wen_in']}) assert ({gold['wmask_in']} == {mutant['wmask_in']});")
        lines.append("  end")
    return text, lines, len(found)


def common_start(text, may_differ):
    # Start both copies from one state, whatever it is, and hold every register but the listed ones equal
    registers = re.findall(r"^\s*reg\s+(\[[^\]]+\]\s+)?\\gold\.(\S+)\s*(\[[^\]]+\])?\s*;", text, re.M)
    lines = []
    count = 0
    for _, name, array in registers:
        if array:
            sys.exit(f"mutant-proof: memory {name} left in the design")
        if not re.search(r"^\s*reg\s+(\[[^\]]+\]\s+)?\\mutant\." + re.escape(name) + r"\s*;", text, re.M):
            sys.exit(f"mutant-proof: register {name} is in the gold copy only")
        lines.append(f"  always @* if ($initstate) assume (\\gold.{name}  == \\mutant.{name} );")
        if name not in may_differ:
            lines.append(f"  always @* assert (\\gold.{name}  == \\mutant.{name} );")
        count += 1
    unknown = set(may_differ) - {name for _, name, _ in registers}
    if unknown:
        sys.exit("mutant-proof: no register " + ", ".join(sorted(unknown)))
    return lines, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True, help="module that each copy is built from")
    parser.add_argument("--harness", required=True, help="module pair, instantiating gold and mutant")
    parser.add_argument("--wrapper", nargs="*", default=[], help="files read with each copy")
    parser.add_argument("--define", nargs="*", default=[], help="macros of the harness and wrapper")
    parser.add_argument("--gold", nargs="+", required=True)
    parser.add_argument("--mutant", nargs="+", required=True)
    parser.add_argument("--may-differ", nargs="*", default=[], help="registers of each copy that may differ")
    parser.add_argument("--invariants", nargs="*", default=[], help="text added to the pair, naming registers")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--limit", type=int, default=600, help="seconds before the proof counts as undecided")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    work = os.path.abspath(os.path.join(args.work, args.name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "boxes.v"), "w") as stream:
        stream.write(BOXES + "".join(regfile_box(name, bits) for name, bits in REGFILES.items()))

    # Build the pair
    print(f"mutant-proof {args.name}: building gold and mutant copies of {args.top}", flush=True)
    if build_pair(args, work) != 0:
        print(f"mutant-proof {args.name}: FAIL, the pair did not build ({work}/pair_build.log)")
        return 1
    with open(os.path.join(work, "pair_flat.v")) as stream:
        text = stream.read()
    text, regfile_lines, regfiles = share_regfiles(text)
    start_lines, registers = common_start(text, args.may_differ)
    for path in args.invariants:
        with open(path) as stream:
            start_lines.append(stream.read())
    text = text.rstrip()
    if not text.endswith("endmodule"):
        sys.exit("mutant-proof: unexpected end of the flattened pair")
    text = text[:-len("endmodule")] + "\n".join(regfile_lines + start_lines) + "\nendmodule\n"
    with open(os.path.join(work, "pair_proof.v"), "w") as stream:
        stream.write(text)
    print(f"mutant-proof {args.name}: {registers} register pairs from one start, {regfiles} register files shared",
          flush=True)

    # Prove by induction
    with open(os.path.join(work, "pair.sby"), "w") as stream:
        stream.write(f"[options]\nmode prove\ndepth {args.depth}\ntimeout {args.limit}\n\n[engines]\n{args.engine}\n\n"
                     "[script]\nread_verilog -sv boxes.v\nread_verilog -formal pair_proof.v\nprep -top pair\n\n"
                     "[files]\nboxes.v\npair_proof.v\n")
    print(f"mutant-proof {args.name}: induction to depth {args.depth}", flush=True)
    run(["sby", "-f", "pair.sby"], os.path.join(work, "sby.log"), work)
    with open(os.path.join(work, "sby.log")) as stream:
        log = stream.read()
    status = re.findall(r"DONE \((\w+),", log)
    verdict = status[-1] if status else "ERROR"
    for line in log.splitlines():
        if re.search(r"summary:|Assert failed|failed assertion|Status returned|Reached", line):
            print("  " + line.split("] ", 1)[-1])
    print(f"mutant-proof {args.name}: {verdict} (log {work}/sby.log)")
    if args.expect == "pass":
        return 0 if verdict == "PASS" else 1
    return 0 if verdict == "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
