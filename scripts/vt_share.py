#!/usr/bin/env python3
# SLVT share of the placed standard cells

import argparse
import gzip
import re
import sys


def fail(message):
    print(f"vt-share: {message}")
    print("FAIL vt-share: the check could not run")
    sys.exit(1)


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif words[0] == "CLASS" and macro is not None and macro not in classes:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    return classes


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    declared = None
    components = []
    with opener(path, "rt") as deffile:
        inside = False
        for number, line in enumerate(deffile, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path}:{number}: unreadable COMPONENTS line")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    fail(f"{path}:{number}: unreadable component line")
                components.append((words[1], words[2]))
            elif words and not words[0].startswith("+") and words[0] != ";":
                fail(f"{path}:{number}: unexpected line in COMPONENTS: {line.strip()}")
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if declared != len(components):
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--max-slvt", type=int, help="most SLVT cells allowed")
    parser.add_argument("--max-cells", type=int, help="most standard cells allowed")
    args = parser.parse_args()

    # Classify the masters by their LEF class
    try:
        classes = read_classes(args.lef)
        print(f"vt-share: {len(classes)} masters in {len(args.lef)} LEF files")
        components = read_components(args.def_file)
    except OSError as error:
        fail(str(error))
    print(f"vt-share: {len(components)} components in {args.def_file}")

    # Count standard cells, leaving out macros, fill, decap and taps
    counts = {"cells": 0, "slvt": 0, "macros": 0, "fill": 0, "taps": 0}
    unknown = set()
    for _, master in components:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            counts["macros"] += 1
        elif kind == "CORE SPACER":
            counts["fill"] += 1
        elif kind == "CORE WELLTAP":
            counts["taps"] += 1
        elif kind.startswith("CORE"):
            counts["cells"] += 1
            if re.search(r"_SL$", master):
                counts["slvt"] += 1
        else:
            unknown.add(master)
    if unknown:
        fail(f"masters without a known class: {' '.join(sorted(unknown)[:10])}")
    print("vt-share: {macros} macros, {fill} fill and decap, {taps} taps left out".format(**counts))
    if counts["cells"] == 0:
        fail("no standard cells found")

    # Judge the share
    share = 100.0 * counts["slvt"] / counts["cells"]
    line = f"{counts['slvt']} of {counts['cells']} standard cells are SLVT, {share:.2f}%, limit {args.limit_pct:g}%"
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"FIGURE slvt_cells {counts['slvt']}")
    print(f"FIGURE standard_cells {counts['cells']}")
    faults = []
    if share > args.limit_pct:
        faults.append(f"share over {args.limit_pct:g}%")
    if args.max_slvt is not None and counts["slvt"] > args.max_slvt:
        faults.append(f"more than {args.max_slvt} SLVT cells")
    if args.max_cells is not None and counts["cells"] > args.max_cells:
        faults.append(f"more than {args.max_cells} standard cells")
    if not faults:
        print(f"PASS vt-share: {line}")
        return 0
    print(f"FAIL vt-share: {line}; {', '.join(faults)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
