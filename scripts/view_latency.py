#!/usr/bin/env python3
# ============================================================================
# view_latency.py    A timing view's clock tree paths against flat timing
# ============================================================================

"""Compares the minimum and maximum clock tree path (rise) of each clock
port in a level's timing view with the earliest and latest arrival at the
level's registers that flat timing measured (LATENCY lines of
scripts/register_latency.tcl, written without derates). The view of the top
is compared with the registers of the whole design ("all"); the view of a
hardened block with each of its instances' own latency, the arrival inside
the block less the arrival at its clock pin."""

import argparse
import re
import sys

# A view differs from flat timing by the abstraction it is made of. A
# block's view starts at an ideal edge on its clock port, where in place the
# pin has the slew of the top's branch: the slice's views of build F read up
# to 2.9 ps late. The top's own timing, from which its view is written,
# loads each slice's clock pin with the model's lumped pin capacitance,
# where flat timing has the wire inside: it reads the slice pins up to
# 3.9 ps late at SS. A view further off than the two together is wrong.
MARGIN_PS = 8.0

CLOCKS = ("clk", "ring_clk")


def view_clock_tree_paths(path, cell):
    """pin -> {"min": ps, "max": ps} of the rising clock tree paths"""
    paths = {}
    cell_name = pin = kind = sense = edge = None
    unit = None
    with open(path) as view:
        for number, line in enumerate(view, 1):
            text = line.strip()
            match = re.match(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                unit = match.group(1)
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                cell_name = match.group(1)
                continue
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'timing\s*\(\s*\)\s*\{', text):
                kind = sense = edge = None
                continue
            match = re.match(r'timing_type\s*:\s*(\S+)\s*;', text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'timing_sense\s*:\s*(\S+)\s*;', text)
            if match:
                sense = match.group(1)
                continue
            match = re.match(r'(cell_rise|cell_fall)\s*\(', text)
            if match:
                edge = match.group(1)
                continue
            match = re.match(r'values\s*\(\s*"([^"]*)"\s*\)\s*;', text)
            if match and kind in ("min_clock_tree_path", "max_clock_tree_path") \
                    and cell_name == cell and edge == "cell_rise":
                if sense != "positive_unate":
                    raise ValueError(f"{path}:{number}: {pin} has a {sense} clock tree path")
                try:
                    value = float(match.group(1))
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed clock tree path "
                                     f"value {match.group(1)!r}") from None
                paths.setdefault(pin, {})[kind[:3]] = value
    if unit != "1ps":
        raise ValueError(f"{path}: time unit {unit!r}, where 1ps is read")
    for clock in CLOCKS:
        if set(paths.get(clock, {})) != {"min", "max"}:
            raise ValueError(f"{path}: {cell} has no min and max clock tree path at {clock}")
    return paths


def flat_latency(path):
    """(clock, owner) -> dict of earliest, latest and, for a block, its pin's"""
    rows = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("LATENCY "):
                continue
            fields = line.split()
            if fields[1] == "clock":
                continue
            if len(fields) not in (6, 8):
                raise ValueError(f"{path}: unparsed latency line: {line.strip()}")
            names = ("earliest", "latest", "pin_earliest", "pin_latest")
            rows[(fields[1], fields[2])] = dict(zip(names, (float(f) for f in fields[4:])))
    if not rows:
        raise ValueError(f"{path} holds no LATENCY line")
    return rows


def compare(view_path, cell, log_path, owners):
    """Rows (clock, owner, bound, view ps, measured ps) and the worst
    difference. owners: ["all"] for the top, the block's instances for a
    hardened block."""
    paths = view_clock_tree_paths(view_path, cell)
    rows = flat_latency(log_path)
    results = []
    for clock in CLOCKS:
        for owner in owners:
            if (clock, owner) not in rows:
                raise ValueError(f"{log_path}: no latency of {clock} at {owner}")
            row = rows[(clock, owner)]
            if owner == "all":
                measured = {"min": row["earliest"], "max": row["latest"]}
            else:
                if "pin_latest" not in row:
                    raise ValueError(f"{log_path}: {owner} {clock} has no pin arrival")
                measured = {"min": row["earliest"] - row["pin_earliest"],
                            "max": row["latest"] - row["pin_latest"]}
            for bound in ("min", "max"):
                results.append((clock, owner, bound, paths[clock][bound], measured[bound]))
    worst = max(abs(view - measured) for _, _, _, view, measured in results)
    return results, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view of the level")
    parser.add_argument("cell", help="cell name in the view")
    parser.add_argument("flat_log", help="flat timing log with LATENCY lines, same corner")
    parser.add_argument("owners", nargs="+",
                        help="'all' for the level that holds every register, or the "
                             "instances of the block in the flat netlist")
    args = parser.parse_args()
    try:
        results, worst = compare(args.view, args.cell, args.flat_log, args.owners)
    except (OSError, ValueError) as error:
        print(f"FAIL view latency could not be compared: {error}")
        return 1
    for clock, owner, bound, view, measured in results:
        print(f"  {clock:<9} {owner:<9} {bound} view {view:9.2f} ps  measured {measured:9.2f} ps"
              f"  {view - measured:+8.2f}")
    verdict = "PASS" if worst <= MARGIN_PS else "FAIL"
    print(f"{verdict} view latency of {args.cell} ({args.view}): worst difference "
          f"{worst:.2f} ps, margin {MARGIN_PS:g} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
