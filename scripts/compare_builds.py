#!/usr/bin/env python3
"""Two builds compared stage by stage, in flow order"""

import argparse
import hashlib
import os
import shutil
import struct
import subprocess
import sys
import tempfile

# Stage outputs in flow order
STAGES = [
    ("synth", "1_synth.odb"),
    ("floorplan", "2_floorplan.odb"),
    ("scan", "3_scan.odb"),
    ("pdn", "4_pdn.odb"),
    ("global_place", "5_gpl.odb"),
    ("spares", "5_spares.odb"),
    ("dft", "5_dft.odb"),
    ("detail_place", "6_dpl.odb"),
    ("cts", "7_1_cts.odb"),
    ("repair setup", "7_2_setup.odb"),
    ("repair hold", "7_2_repair.odb"),
    ("global_route", "8_1_grt.odb"),
    ("detail_route", "8_2_route.odb"),
    ("eco setup", "9_1_eco_setup.odb"),
    ("eco", "9_eco.odb"),
    ("finish", "final.odb"),
    ("finish", "final.def"),
    ("finish", "final.v"),
    ("finish", "final.gds"),
]

BGNLIB = 0x01
BGNSTR = 0x05
CHUNK = 1 << 20


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


# KLayout writes the time into every BGNLIB and BGNSTR record, so two equal
# layouts streamed a second apart differ there. Those time stamps are zeroed
# before hashing. OpenDB writes no time into a database, which is compared
# byte for byte.
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length == 0:
            # Zero padding after ENDLIB
            digest.update(data[position:])
            break
        if length < 4 or position + length > size:
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            digest.update(data[position:position + 4])
            digest.update(bytes(length - 4))
        else:
            digest.update(data[position:position + length])
        position += length
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return file_digest(path)


# The first lines of a diff of both databases' DEF, which name the objects
# that differ
def def_diff(path_a, path_b, lines=20):
    if shutil.which("openroad") is None:
        print("  (no openroad for a DEF diff)")
        return
    with tempfile.TemporaryDirectory() as work:
        defs = []
        for label, path in (("a", path_a), ("b", path_b)):
            def_path = os.path.join(work, f"{label}.def")
            script = os.path.join(work, f"{label}.tcl")
            with open(script, "w") as stream:
                stream.write(f"read_db {{{path}}}\nwrite_def {{{def_path}}}\n")
            subprocess.run(["openroad", "-no_init", "-exit", script], check=True,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            defs.append(def_path)
        result = subprocess.run(["diff", defs[0], defs[1]], capture_output=True, text=True)
        shown = result.stdout.splitlines()
        print(f"  DEF diff, {len(shown)} lines, the first {min(lines, len(shown))}:")
        for line in shown[:lines]:
            print(f"    {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build_a", help="a build folder such as build/kilim")
    parser.add_argument("build_b")
    parser.add_argument("--def-diff", action="store_true",
                        help="write both DEFs of the first differing database and print their diff")
    args = parser.parse_args()

    missing = []
    first = None
    for stage, name in STAGES:
        paths = [os.path.join(folder, name) for folder in (args.build_a, args.build_b)]
        absent = [path for path in paths if not os.path.isfile(path)]
        if absent:
            for path in absent:
                print(f"MISSING {stage:14s} {path}")
            missing.extend(absent)
            continue
        try:
            digests = [digest(path) for path in paths]
        except (OSError, ValueError) as error:
            print(f"UNREADABLE {stage:14s} {error}")
            missing.append(name)
            continue
        same = digests[0] == digests[1]
        print(f"{'same' if same else 'DIFFERS':8s} {stage:14s} {name}")
        if not same and first is None:
            first = (stage, name)
            if args.def_diff and name.endswith(".odb"):
                def_diff(*paths)

    if first is not None:
        print(f"COMPARE FAIL: first difference at stage {first[0]} ({first[1]})")
    if missing:
        print(f"COMPARE FAIL: {len(missing)} files missing or unreadable")
        return 2
    if first is not None:
        return 1
    print(f"COMPARE PASS: {len(STAGES)} files agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
