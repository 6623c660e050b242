#!/usr/bin/env python3
# Hand-off folder of adm

import argparse
import glob
import hashlib
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL handoff: no git commit for the manifest ({error})")
        sys.exit(1)
    return commit + ("-dirty" if changes.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off files and their manifest.")
    parser.add_argument("--results", default="build/adm")
    parser.add_argument("--views", default="build/adm/views")
    parser.add_argument("--pins", default="flow/adm_pins.csv")
    parser.add_argument("--out", default="build/handoff")
    options = parser.parse_args()

    # Files by folder of the hand-off
    layout = [os.path.join(options.results, "7_final" + suffix) for suffix in (".odb", ".def", ".gds", ".v", ".spef")]
    views = [os.path.join(options.views, name) for name in ("adm.lef", "adm_SS.lib", "adm_TT.lib", "adm_FF.lib")]
    constraints = sorted(glob.glob("constraints/*.sdc"))
    if not constraints:
        print("FAIL handoff: no constraints in constraints/")
    constraints += [os.path.join(options.results, name) for name in ("7_final.sdc", "7_final_shift.sdc")]
    wanted = [("layout", path) for path in layout] + [("views", path) for path in views] \
        + [("constraints", path) for path in constraints] + [("", options.pins)]

    # Start from an empty folder, so that no file of an older hand-off stays
    if os.path.exists(options.out):
        if os.listdir(options.out) and not os.path.exists(os.path.join(options.out, "MANIFEST.txt")) \
                and not os.path.exists(os.path.join(options.out, "INCOMPLETE")):
            print(f"FAIL handoff: {options.out} holds files of something else; not emptying it")
            sys.exit(1)
        shutil.rmtree(options.out)
    os.makedirs(options.out)

    copied = []
    missing = []
    for folder, source in wanted:
        if not os.path.isfile(source):
            missing.append(source)
            print(f"FAIL handoff: {source} is missing")
            continue
        target = os.path.join(folder, os.path.basename(source))
        os.makedirs(os.path.join(options.out, folder), exist_ok=True)
        shutil.copy2(source, os.path.join(options.out, target))
        copied.append(target)
        print(f"handoff: {source} -> {os.path.join(options.out, target)}")

    if missing or not constraints:
        with open(os.path.join(options.out, "INCOMPLETE"), "w") as note:
            note.write("".join(f"missing {path}\n" for path in missing))
        print(f"FAIL handoff: {len(missing)} of {len(wanted)} files missing, so no manifest was written")
        sys.exit(1)

    # Write the manifest
    commit = checkout_commit()
    lines = ["# Hand-off of adm", f"commit {commit}", "# file size_bytes sha256"]
    for target in copied:
        path = os.path.join(options.out, target)
        lines.append(f"{target} {os.path.getsize(path)} {sha256(path)}")
    with open(os.path.join(options.out, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"PASS handoff: {len(copied)} files in {options.out}, commit {commit}")


if __name__ == "__main__":
    main()
