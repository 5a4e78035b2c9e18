#!/usr/bin/env python3
# ============================================================================
# check_targets.py    Channel width, IR drop, utilization, SLVT and clocks
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_latency  # noqa: E402

# OpenROAD's Python carries the database module, so the script runs itself
# again inside it when plain Python has none
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
    try:
        os.execvp("openroad", command + sys.argv[1:])
    except OSError as error:
        sys.exit(f"FAIL openroad cannot be started: {error}")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Bars of the Tacora-VF specification, section 12.4
CHANNEL_UM          = 12.0
IR_DROP_PERCENT     = 3.0
UTILIZATION_PERCENT = 54.0
SLVT_PERCENT        = 25.0

# Clock targets of section 6.1, in ps at the slow corner: the spread of
# each level's flip-flops, each slice's mean against the top's, and the
# insertion delay of each level
CLOCK_SKEW_PS        = 55.5
SLICE_OFFSET_PS      = 15.0
TOP_INSERTION_PS     = (330.0, 500.0)
SLICE_INSERTION_PS   = (150.0, 440.0)

SLICE      = "vf_slice"
TOP        = "vf_top"
RAILS      = ("VDD", "VSS")
TOLERANCE  = 0.0005
UNREADABLE = (OSError, ValueError, KeyError, TypeError, AttributeError)


class Targets:
    def __init__(self):
        self.count = 0
        self.failed = 0

    def result(self, name, figure, bar, passed, sources, notes=()):
        self.count += 1
        self.failed += not passed
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict}  {name:<20} {figure:<24} {bar:<22} {', '.join(sources)}")
        for text in notes:
            print(f"      {text}")


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

def open_block(path, level):
    if not os.path.isfile(path):
        raise OSError(f"no database at {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise OSError(f"cannot read {path}")
    block = database.getChip().getBlock()
    if block.getName() != level:
        raise ValueError(f"{path} holds {block.getName()}, not {level}")
    return block, database.getTech().getDbUnitsPerMicron()


def microns(box, dbu):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# ----------------------------------------------------------------------------
# Channel width
# ----------------------------------------------------------------------------

EDGES = ("west", "south", "east", "north")


def pin_edge(inst, box, dbu):
    # Index into the box of the edge that holds most of the slice's signal pins
    counts = [0, 0, 0, 0]
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL" or not iterm.getMTerm().getMPins():
            continue
        pin = microns(iterm.getBBox(), dbu)
        for index in range(4):
            if abs(pin[index] - box[index]) <= TOLERANCE:
                counts[index] += 1
    return counts.index(max(counts)) if max(counts) else None


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_channels(targets, path):
    block, dbu = open_block(path, TOP)
    slices = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != SLICE:
            continue
        if not inst.isPlaced():
            raise ValueError(f"{inst.getName()} is not placed")
        box = microns(inst.getBBox(), dbu)
        slices.append((inst.getName(), box, pin_edge(inst, box, dbu)))
    if len(slices) < 2:
        raise ValueError(f"{len(slices)} {SLICE} instances, so no channel to measure")

    faults = []
    for index, (name_a, a, _) in enumerate(slices):
        for name_b, b, _ in slices[index + 1:]:
            if overlap(a[0], a[2], b[0], b[2]) > TOLERANCE and \
                    overlap(a[1], a[3], b[1], b[3]) > TOLERANCE:
                faults.append(f"{name_a} overlaps {name_b}")

    # Each slice against its nearest neighbour to the east (axis 0) and to
    # the north (axis 1). A gap that slice pins face is the spine, which
    # holds the top's logic and is not a plain channel.
    channels = []
    in_channel = set()
    notes = []
    for name_a, a, edge_a in slices:
        for axis in (0, 1):
            across = 1 - axis
            facing = [(b[axis] - a[axis + 2], name_b, edge_b) for name_b, b, edge_b in slices
                      if overlap(a[across], a[across + 2], b[across], b[across + 2]) > TOLERANCE
                      and b[axis] >= a[axis + 2] - TOLERANCE]
            if not facing:
                continue
            gap, name_b, edge_b = min(facing)
            if edge_a == axis + 2 or edge_b == axis:
                notes.append(f"{name_a} to {name_b}: {gap:.3f} um, spine (slice pins face it), "
                             "not a plain channel")
                continue
            notes.append(f"{name_a} to {name_b}: {gap:.3f} um, plain channel "
                         f"({EDGES[axis + 2]} edge to {EDGES[axis]} edge)")
            channels.append(gap)
            in_channel.update((name_a, name_b))
    for name, _, _ in slices:
        if name not in in_channel:
            faults.append(f"{name} faces no other slice across a plain channel")
    if not channels:
        raise ValueError("no plain channel between slices")

    widest = max(channels)
    passed = widest <= CHANNEL_UM + TOLERANCE and not faults
    targets.result("channel width", f"{widest:.3f} um ({len(channels)} channels)",
                   f"at most {CHANNEL_UM:g} um", passed, [path], notes + faults)


# ----------------------------------------------------------------------------
# Summed IR drop
# ----------------------------------------------------------------------------

PERCENT = re.compile(r"(\d+(?:\.(\d+))?)\s*%")


def level_drops(folder, level):
    # Drop of each rail in percent of the supply, from the ir check's item
    # of that net in the sign-off report of one level
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    # The changed design's configurations carry the level's name with _eco
    if report["name"] not in (level, f"{level}_eco"):
        raise ValueError(f"{path} is the report of {report['name']}, not {level} or {level}_eco")
    check = report["checks"].get("ir")
    if check is None:
        raise ValueError(f"{path}: the run did not include ir")
    if check["status"] not in ("pass", "fail"):
        texts = "; ".join(item["text"] for item in check["items"])
        raise ValueError(f"{path}: ir {check['status']}: {texts}")
    worst = float(check["figures"]["ir_drop_pct"]["value"])
    worst_mv = float(check["figures"]["ir_drop_mv"]["value"])
    supply_mv = 100.0 * worst_mv / worst if worst > 0.0 else None

    drops = {}
    for rail in RAILS:
        texts = [item["text"] for item in check["items"] if rail in item["name"].split("/")]
        if len(texts) != 1:
            raise ValueError(f"{path}: {len(texts)} ir items name {rail}, not 1")
        match = PERCENT.search(texts[0])
        if not match:
            raise ValueError(f"{path}: no drop in percent in the ir item of {rail}: {texts[0]}")
        if not os.path.isfile(os.path.join(folder, "ir", f"{rail}.voltage.csv")):
            raise ValueError(f"{folder}: ir/{rail}.voltage.csv is missing, "
                             f"so {rail} was not analysed")
        drops[rail] = (float(match.group(1)), len(match.group(2) or ""))

    # The worst rail must give the level's own figure, or the item was misread
    rail, (value, decimals) = max(drops.items(), key=lambda entry: entry[1][0])
    if abs(round(worst, decimals) - value) > 10.0 ** -decimals / 2.0 + 1e-9:
        raise ValueError(f"{path}: the ir item of {rail} reads {value}%, "
                         f"the figure ir_drop_pct is {worst}%")
    drops[rail] = (worst, decimals)
    return {rail: drop for rail, (drop, _) in drops.items()}, supply_mv


def check_ir(targets, slice_folder, top_folder):
    levels = {}
    supplies = []
    sources = [os.path.join(folder, "report.json") for folder in (slice_folder, top_folder)]
    reasons = []
    for level, folder, source in zip((SLICE, TOP), (slice_folder, top_folder), sources):
        try:
            levels[level], supply_mv = level_drops(folder, level)
            if supply_mv is not None:
                supplies.append(supply_mv)
        except (OSError, ValueError) as error:
            reasons.append(str(error))
        except (KeyError, TypeError, AttributeError) as error:
            reasons.append(f"{source}: not laid out as expected ({type(error).__name__} {error})")

    # Shares of the supply add only when both levels were analysed at one
    # supply voltage
    if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > 0.01 * max(supplies):
        reasons.append(f"the levels were analysed at {supplies[0]:.0f} mV and "
                       f"{supplies[1]:.0f} mV, so their shares do not add")
    bar = f"at most {IR_DROP_PERCENT:g}% of supply"
    for rail in RAILS:
        if reasons:
            targets.result(f"summed IR drop {rail}", "unread", bar, False, sources, reasons)
            continue
        slice_drop = levels[SLICE][rail]
        top_drop = levels[TOP][rail]
        total = slice_drop + top_drop
        targets.result(f"summed IR drop {rail}",
                       f"{slice_drop:.2f} + {top_drop:.2f} = {total:.2f}%", bar,
                       total <= IR_DROP_PERCENT + 1e-9, sources)


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER")


def check_utilization(targets, path):
    # Standard cells and macros of the scan-inserted netlist over the core, as
    # the floorplan sized it, so taps and fill are left out
    block, dbu = open_block(path, SLICE)
    core = microns(block.getCoreArea(), dbu)
    width = core[2] - core[0]
    core_area = width * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in PHYSICAL:
            area += master.getWidth() * master.getHeight() / dbu / dbu
    rows = list(block.getRows())
    if not rows or core_area <= 0.0:
        raise ValueError(f"{path} has no core rows")
    site = rows[0].getSite().getWidth() / dbu
    utilization = 100.0 * area / core_area

    # The width is rounded up to whole sites, which can lower the figure by
    # up to one site's share
    lowest = UTILIZATION_PERCENT * (1.0 - site / width)
    passed = lowest - 1e-6 <= utilization <= UTILIZATION_PERCENT + 1e-6
    targets.result("starting utilization", f"{utilization:.3f}% (slice)",
                   f"{lowest:.3f} to {UTILIZATION_PERCENT:g}%", passed, [path])


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def check_slvt(targets, level, path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slvt_share.py")
    run = subprocess.run(["python3", script, path, "--limit", str(SLVT_PERCENT)],
                         capture_output=True, text=True)
    lines = (run.stdout + run.stderr).strip().splitlines()
    match = re.match(r"(PASS|FAIL) SLVT share ([\d.]+)%", lines[-1]) if lines else None
    bar = f"at most {SLVT_PERCENT:g}% of cells"
    if not match:
        targets.result(f"SLVT share {level}", "unread", bar, False, [path],
                       lines[-1:] or [f"slvt_share.py printed nothing (exit {run.returncode})"])
        return
    passed = match.group(1) == "PASS" and run.returncode == 0
    targets.result(f"SLVT share {level}", f"{match.group(2)}%", bar, passed, [path],
                   [] if passed else lines[-1:])


# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------

def clock_rows(path):
    # CLOCK clk OWNER registers mean min max skew [slice clock pin]
    rows = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("CLOCK ") or line.split()[1] == "clock":
                continue
            fields = line.split()
            if fields[1] != "clk":
                continue
            if len(fields) not in (8, 9):
                raise ValueError(f"{path}: unparsed clock line: {line.strip()}")
            values = [float(field) for field in fields[4:]]
            rows[fields[2]] = dict(zip(("mean", "low", "high", "skew", "pin"), values))
    if "top" not in rows or len([key for key in rows if key.startswith("u_slice")]) != 4:
        raise ValueError(f"{path} holds no clock arrival of the top and four slices")
    if any("pin" not in row for key, row in rows.items() if key.startswith("u_slice")):
        raise ValueError(f"{path}: a slice's clock line has no clock pin arrival")
    return rows


def check_clocks(targets, path):
    rows = clock_rows(path)
    top = rows["top"]
    slices = sorted(key for key in rows if key.startswith("u_slice"))

    skews = [("top", top["skew"])] + [(key, rows[key]["skew"]) for key in slices]
    worst_level, worst = max(skews, key=lambda entry: entry[1])
    targets.result("clk skew", f"{worst:.1f} ps ({worst_level})",
                   f"at most {CLOCK_SKEW_PS:g} ps a level", worst <= CLOCK_SKEW_PS, [path],
                   [f"{key} {skew:.1f} ps" for key, skew in skews])

    offsets = [(key, rows[key]["mean"] - top["mean"]) for key in slices]
    worst_slice, offset = max(offsets, key=lambda entry: abs(entry[1]))
    targets.result("slice clk offset", f"{offset:+.1f} ps ({worst_slice})",
                   f"within {SLICE_OFFSET_PS:g} ps of the top",
                   abs(offset) <= SLICE_OFFSET_PS, [path])

    low, high = TOP_INSERTION_PS
    targets.result("top clk insertion", f"{top['mean']:.1f} ps", f"{low:g} to {high:g} ps",
                   low <= top["mean"] <= high, [path])
    insertions = [(key, rows[key]["mean"] - rows[key]["pin"]) for key in slices]
    low, high = SLICE_INSERTION_PS
    failing = [entry for entry in insertions if not low <= entry[1] <= high]
    shortest = min(entry[1] for entry in insertions)
    longest = max(entry[1] for entry in insertions)
    targets.result("slice clk insertion", f"{shortest:.1f} to {longest:.1f} ps",
                   f"{low:g} to {high:g} ps", not failing, [path])


# ----------------------------------------------------------------------------
# Clock latency of the timing views
# ----------------------------------------------------------------------------

# Each timing view's clock tree paths against the latency to the registers
# that flat timing measured at the view's corner (scripts/view_latency.py):
# the top's against all registers, the slice's against each slice's own
VIEW_CORNERS = ("slow", "typical", "fast")
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def check_view_latency(targets, name, prefix, cell, owners, flat_folder):
    worst = 0.0
    notes = []
    sources = []
    for corner in VIEW_CORNERS:
        view = f"{prefix}.{corner}.lib"
        log = os.path.join(flat_folder, f"func.{corner}.log")
        sources += [view, log]
        rows, corner_worst = view_latency.compare(view, cell, log, owners)
        worst = max(worst, corner_worst)
        for clock, owner, bound, view_ps, measured in rows:
            if abs(view_ps - measured) > view_latency.MARGIN_PS or owner in ("all", owners[0]):
                notes.append(f"{corner} {clock} {owner} {bound}: view {view_ps:.1f} ps, "
                             f"flat {measured:.1f} ps")
    targets.result(name, f"{worst:.1f} ps off", f"within {view_latency.MARGIN_PS:g} ps of flat",
                   worst <= view_latency.MARGIN_PS, sources[:2] + ["..."], notes)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Holds both levels to the targets that the sign-off command does not measure")
    parser.add_argument("top_database", help="the top's database, e.g. build/vf_top/6_final.odb")
    parser.add_argument("slice_signoff", help="--out folder of the slice's sign-off run")
    parser.add_argument("top_signoff", help="--out folder of the top's sign-off run")
    parser.add_argument("--slice-floorplan",
                        help="slice floorplan database (default: 2_floorplan.odb of the slice "
                             "beside the top's build folder)")
    parser.add_argument("--slice-netlist",
                        help="slice netlist or DEF for SLVT (default: layout/final.v of its run)")
    parser.add_argument("--top-netlist",
                        help="top netlist or DEF for SLVT (default: layout/final.v of its run)")
    parser.add_argument("--flat-log",
                        help="log of flat timing in func at the slow corner (default: "
                             "flat/logs/func.slow.log beside the top's build folder); the "
                             "view latency reads func.typical.log and func.fast.log beside it")
    parser.add_argument("--slice-views",
                        help="slice timing views without .CORNER.lib (default: "
                             "vf_slice/vf_slice beside the top's build folder)")
    parser.add_argument("--top-views",
                        help="top timing views without .CORNER.lib (default: none, the "
                             "frozen top has none)")
    args = parser.parse_args()

    build = os.path.dirname(os.path.dirname(os.path.abspath(args.top_database)))
    floorplan = args.slice_floorplan or \
        os.path.relpath(os.path.join(build, SLICE, "2_floorplan.odb"))
    slice_netlist = args.slice_netlist or os.path.join(args.slice_signoff, "layout", "final.v")
    top_netlist = args.top_netlist or os.path.join(args.top_signoff, "layout", "final.v")
    flat_log = args.flat_log or os.path.relpath(os.path.join(build, "flat", "logs", "func.slow.log"))
    slice_views = args.slice_views or os.path.relpath(os.path.join(build, SLICE, SLICE))
    targets = Targets()

    try:
        check_channels(targets, args.top_database)
    except UNREADABLE as error:
        targets.result("channel width", "unread", f"at most {CHANNEL_UM:g} um", False,
                       [args.top_database], [str(error)])
    check_ir(targets, args.slice_signoff, args.top_signoff)
    try:
        check_utilization(targets, floorplan)
    except UNREADABLE as error:
        targets.result("starting utilization", "unread", f"{UTILIZATION_PERCENT:g}%", False,
                       [floorplan], [str(error)])
    check_slvt(targets, SLICE, slice_netlist)
    check_slvt(targets, TOP, top_netlist)
    try:
        check_clocks(targets, flat_log)
    except UNREADABLE as error:
        targets.result("clk skew", "unread", f"at most {CLOCK_SKEW_PS:g} ps a level", False,
                       [flat_log], [str(error)])

    views = [("slice view latency", slice_views, SLICE, SLICES)]
    if args.top_views:
        views.append(("top view latency", args.top_views, TOP, ["all"]))
    for name, prefix, cell, owners in views:
        try:
            check_view_latency(targets, name, prefix, cell, owners, os.path.dirname(flat_log))
        except UNREADABLE as error:
            targets.result(name, "unread", f"within {view_latency.MARGIN_PS:g} ps of flat",
                           False, [prefix], [str(error)])

    if targets.failed:
        print(f"FAIL  {targets.failed} of {targets.count} targets")
        return 1
    print(f"PASS  all {targets.count} targets")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as exit_request:
        status = exit_request.code if isinstance(exit_request.code, int) else 2
    except Exception as error:
        print(f"FAIL targets could not be checked: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
