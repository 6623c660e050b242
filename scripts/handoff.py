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


def read_manifest(path):
    entries = {}
    commit = None
    unread = []
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "commit" and len(fields) == 2:
                commit = fields[1]
            elif len(fields) == 3 and fields[1].isdigit() and len(fields[2]) == 64 \
                    and all(char in "0123456789abcdef" for char in fields[2]) and fields[0] not in entries:
                entries[fields[0]] = (int(fields[1]), fields[2])
            else:
                unread.append(number)
    return entries, commit, unread


def compare_manifest(path, written):
    try:
        expected, commit, unread = read_manifest(path)
    except OSError as error:
        print(f"FAIL handoff: manifest {path} can't be read ({error})")
        return False
    for number in unread:
        print(f"FAIL handoff: {path} line {number} is not 'file size sha256'")
    if not expected:
        print(f"FAIL handoff: {path} lists no files")
        return False
    print(f"handoff: comparing with {path} (commit {commit or 'not given'})")

    # Every file of either manifest, in the order of the given one
    differing = []
    for name in list(expected) + [name for name in written if name not in expected]:
        if name not in written:
            print(f"FAIL handoff: {name} is in {path} but not in the hand-off")
        elif name not in expected:
            print(f"FAIL handoff: {name} is in the hand-off but not in {path}")
        elif written[name] != expected[name]:
            size, digest = written[name]
            size_was, digest_was = expected[name]
            print(f"FAIL handoff: {name} differs: {size} bytes sha256 {digest[:16]}, "
                  f"{size_was} bytes sha256 {digest_was[:16]} in {path}")
        else:
            print(f"handoff: {name} matches")
            continue
        differing.append(name)
    if differing or unread:
        unread_note = f", and {len(unread)} of its lines can't be read" if unread else ""
        print(f"FAIL handoff: {len(differing)} of {len(set(expected) | set(written))} files differ from {path}"
              f"{unread_note}")
        return False
    print(f"PASS handoff: all {len(written)} files match {path}")
    return True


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
    parser.add_argument("--shift-views", action="store_true", help="also gather the Liberty views of mode shift")
    parser.add_argument("--pins", default="flow/adm_pins.csv")
    parser.add_argument("--constraints", default="constraints", help="folder of the layout's constraints of both modes")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--manifest", help="committed manifest that every gathered file must match")
    options = parser.parse_args()

    # Files by folder of the hand-off
    layout = [os.path.join(options.results, "7_final" + suffix) for suffix in (".odb", ".def", ".gds", ".v", ".spef")]
    view_names = ["adm.lef", "adm_SS.lib", "adm_TT.lib", "adm_FF.lib"]
    if options.shift_views:
        view_names += ["adm_shift_SS.lib", "adm_shift_TT.lib", "adm_shift_FF.lib"]
    views = [os.path.join(options.views, name) for name in view_names]
    constraints = sorted(glob.glob(os.path.join(options.constraints, "*.sdc")))
    if not constraints:
        print(f"FAIL handoff: no constraints in {options.constraints}/")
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
    written = {}
    for target in copied:
        path = os.path.join(options.out, target)
        written[target] = (os.path.getsize(path), sha256(path))
        lines.append(f"{target} {written[target][0]} {written[target][1]}")
    with open(os.path.join(options.out, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    summary = f"{len(copied)} files in {options.out}, commit {commit}"
    if not options.manifest:
        print(f"PASS handoff: {summary}")
        return
    print(f"handoff: {summary}")

    # Compare with the given manifest
    if not compare_manifest(options.manifest, written):
        sys.exit(1)


if __name__ == "__main__":
    main()
