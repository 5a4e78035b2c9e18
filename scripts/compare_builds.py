#!/usr/bin/env python3
# ============================================================================
# compare_builds.py    Stage-by-stage comparison of two builds
# ============================================================================

import argparse
import hashlib
import os
import sys

LEVELS = ("vf_slice", "vf_top")

# Output of each stage, in flow order
STAGES = (
    ("synth", "1_synth.v"),
    ("scan", "1_scan.v"),
    ("floorplan", "2_floorplan.odb"),
    ("pdn", "3_pdn.odb"),
    ("gplace", "4_gplace.odb"),
    ("stitch", "4_scan.odb"),
    ("dplace", "5_dplace.odb"),
    ("cts", "5_1_cts.odb"),
    ("balance", "5_1_balance.odb"),
    ("grt", "5_2_grt.odb"),
    ("route", "5_3_route.odb"),
    ("eco", "5_4_eco.odb"),
    ("swap", "5_5_swap.odb"),
    ("fill", "6_final.odb"),
    ("final", "6_final.v"),
    ("gds", "6_final.gds"),
    ("abstract", "vf_slice.lef"),
    ("view_slow", "vf_slice.slow.lib"),
    ("view_typical", "vf_slice.typical.lib"),
    ("view_fast", "vf_slice.fast.lib"),
)


# GDSII records that carry the time of writing: BGNLIB and BGNSTR
GDS_DATED = (0x01, 0x05)


def gds_digest(path):
    # The stream is hashed record by record, with the dates left out
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        record = data[offset:offset + length]
        hasher.update(record[:4] if record[2] in GDS_DATED else record)
        offset += length
    return hasher.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def compare_level(level, first, second):
    rows = []
    for stage, name in STAGES:
        paths = [os.path.join(root, level, name) for root in (first, second)]
        present = [os.path.isfile(path) for path in paths]
        if not any(present):
            continue
        if not all(present):
            rows.append((stage, name, "missing in one build"))
            continue
        rows.append((stage, name, "same" if digest(paths[0]) == digest(paths[1]) else "differs"))

    # Report files that both builds wrote
    reports = [os.path.join(root, level, "reports") for root in (first, second)]
    if all(os.path.isdir(folder) for folder in reports):
        names = sorted(set(os.listdir(reports[0])) | set(os.listdir(reports[1])))
        for name in names:
            if not name.endswith((".txt", ".rpt")):
                continue
            paths = [os.path.join(folder, name) for folder in reports]
            if not all(os.path.isfile(path) for path in paths):
                rows.append(("report", name, "missing in one build"))
                continue
            rows.append(("report", name, "same" if digest(paths[0]) == digest(paths[1])
                         else "differs"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the stage outputs of two builds")
    parser.add_argument("first", help="first build folder")
    parser.add_argument("second", help="second build folder")
    parser.add_argument("--level", choices=LEVELS, action="append",
                        help="level to compare (default: both)")
    args = parser.parse_args()

    failed = 0
    compared = 0
    for level in args.level or LEVELS:
        rows = compare_level(level, args.first, args.second)
        if not rows:
            print(f"FAIL  {level}: no stage output in either build")
            failed += 1
            continue
        for stage, name, state in rows:
            compared += 1
            failed += state != "same"
            print(f"{'PASS' if state == 'same' else 'FAIL'}  {level:<9} {stage:<13} {name:<28} {state}")
    if failed:
        print(f"FAIL  {failed} of {compared} outputs differ or are missing")
        return 1
    print(f"PASS  all {compared} outputs are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
