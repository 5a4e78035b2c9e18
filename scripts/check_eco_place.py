#!/usr/bin/env python3
# ============================================================================
# check_eco_place.py    Placed ECO against its patch, frozen cells kept
# ============================================================================

import argparse
import re
import sys

PATCH_ROWS = ("cells added", "flip-flops added", "flip-flops inserted in chains", "cells removed")
PLACE_ROWS = ("new cells placed", "frozen cells moved", "frozen cells resized", "frozen cells removed",
              "repair cells added", "frozen widenings taken back")
ROW = re.compile(r"^([a-z][a-z -]*?)\s+(\d+)$")


def read_report(path, names):
    rows = {}
    added = 0
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("added "):
                added += 1
                continue
            match = ROW.match(line)
            if match and match.group(1) in names:
                if match.group(1) in rows:
                    raise ValueError(f"row '{match.group(1)}' appears twice")
                rows[match.group(1)] = int(match.group(2))
    missing = [name for name in names if name not in rows]
    if missing:
        raise ValueError(f"no row {', '.join(repr(name) for name in missing)}")
    return rows, added


def main():
    parser = argparse.ArgumentParser(description="Placed ECO against its patch report")
    parser.add_argument("patch_report", help="eco_patch.rpt of the patch stage")
    parser.add_argument("place_report", help="eco_place.rpt of the placement stage")
    args = parser.parse_args()

    try:
        patch, listed = read_report(args.patch_report, PATCH_ROWS)
        place, _ = read_report(args.place_report, PLACE_ROWS)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    added = patch["cells added"]
    flops = patch["flip-flops added"]
    checks = [
        ("cells added by the patch", added > 0, f"{added}"),
        ("added cells listed", listed == added, f"{listed} of {added}"),
        ("new flip-flops on a chain", patch["flip-flops inserted in chains"] == flops,
         f"{patch['flip-flops inserted in chains']} of {flops}"),
        ("new cells placed", place["new cells placed"] == added, f"{place['new cells placed']} of {added}"),
        ("frozen cells moved", place["frozen cells moved"] == 0, f"{place['frozen cells moved']}"),
        ("frozen cells removed", place["frozen cells removed"] == 0, f"{place['frozen cells removed']}"),
    ]

    failed = 0
    for name, passed, figure in checks:
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {figure}")
    print(f"      {flops} flip-flops, {patch['cells removed']} cells swept by the patch, "
          f"{place['repair cells added']} repair cells, {place['frozen cells resized']} frozen cells "
          f"resized in place")

    verdict = "FAIL" if failed else "PASS"
    print(f"ECO PLACE CHECK {verdict} {len(checks) - failed} of {len(checks)} checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
