#!/usr/bin/env python3
"""Compares the stage results of two build folders, stage by stage.

    compare_builds.py BUILD_A BUILD_B [--signoff A.json B.json]

Each stage result (netlist, database, DEF, SPEF, GDS) is reduced to a
SHA-256 checksum; the SPEF's *DATE line, which holds the time of writing,
is left out, and so are the dates in the GDS's BGNLIB and BGNSTR records.
It prints one line a file, the first file that differs, and,
with --signoff, every sign-off figure that differs between two report.json
files. It exits 1 when a file is missing from either folder.
"""

import argparse
import hashlib
import json
import os
import struct
import sys

STAGES = [
    "1_synth.v", "2_1_floorplan.odb", "2_2_scan.odb", "2_3_macros.odb",
    "2_floorplan.odb", "3_1_global_place.odb", "3_2_scan_stitch.odb",
    "3_place.odb", "4_1_cts_tree.odb", "4_1_cts.odb", "4_cts.odb",
    "5_1_global_route.odb", "5_route.odb", "5_route.spef", "5_eco.odb",
    "5_eco.spef", "5_eco_fix.odb", "6_final.odb", "6_final.def",
    "6_final.spef", "6_final.gds",
]


def gds_digest(path):
    """GDSII records, with the dates of BGNLIB and BGNSTR set to zero."""
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    index = 0
    while index + 4 <= len(data):
        length = struct.unpack(">H", data[index:index + 2])[0]
        if length < 4:
            break
        record = data[index:index + length]
        if record[2:4] in (b"\x01\x02", b"\x05\x02"):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        index += length
    return sha.hexdigest()[:16]


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if path.endswith(".spef") and line.startswith(b"*DATE"):
                continue
            sha.update(line)
    return sha.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--signoff", nargs=2)
    args = parser.parse_args()
    missing = 0
    first_difference = None
    for stage in STAGES:
        paths = [os.path.join(folder, stage) for folder in (args.first, args.second)]
        if not all(os.path.exists(path) for path in paths):
            print(f"{stage:24s} missing")
            missing += 1
            continue
        sums = [digest(path) for path in paths]
        same = sums[0] == sums[1]
        print(f"{stage:24s} {sums[0]} {sums[1]} {'same' if same else 'DIFFERENT'}")
        if not same and first_difference is None:
            first_difference = stage
    print(f"first difference: {first_difference or 'none'}")
    if args.signoff:
        reports = [json.load(open(path)) for path in args.signoff]
        figures = [report["figures"] for report in reports]
        keys = sorted(set(figures[0]) | set(figures[1]))
        differing = [key for key in keys if figures[0].get(key) != figures[1].get(key)]
        print(f"sign-off figures: {len(keys)}, differing: {len(differing)}")
        for key in differing:
            print(f"  {key}: {figures[0].get(key)} {figures[1].get(key)}")
        print(f"verdicts: {reports[0]['verdict']} {reports[1]['verdict']}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
