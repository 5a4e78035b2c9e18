#!/usr/bin/env python3
# ============================================================================
# check_configs.py    Sign-off configurations of a changed level name the
#                     sources that are delivered
# ============================================================================

"""A configuration with a [frozen] table signs off a level changed on its
signed-off layout. Its RTL, bench, bench data, reference model and macro
models are then the patched copy of the sources that 'make eco-src' writes
into build/eco/src: a path into the folders that the copy is made of (rtl,
tb, model, tests, sim) names the frozen sources and fails. A configuration
without [frozen] is not judged. Exit status 1 on any failure, or with
--expect-fail when every configuration passed."""

import argparse
import json
import sys
import tomllib
from pathlib import Path

PATCHED = "build/eco/src/"
COPIED = ("rtl/", "tb/", "model/", "tests/", "sim/")


def paths_of(value):
    """Every string in a JSON or TOML value, with plusargs split into words
    and NAME=PATH words into their path"""
    if isinstance(value, str):
        for word in value.split():
            yield word.split("=", 1)[1] if word.startswith("+") and "=" in word else word
    elif isinstance(value, list):
        for item in value:
            yield from paths_of(item)
    elif isinstance(value, dict):
        for item in value.values():
            yield from paths_of(item)


def check(path):
    """Failures of one configuration, and whether it is a changed level's"""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "frozen" not in config:
        return [], False
    failures = []
    design_name = config.get("design")
    if not design_name:
        return [f"{path}: names no design"], True
    try:
        with open(design_name) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"{path}: design {design_name} cannot be read: {error}"], True
    named = [("design " + design_name, design.get(key)) for key in ("files", "inc", "model")]
    named.append(("design " + design_name + " bench", design.get("bench")))
    for macro in config.get("macro", []):
        named.append((f"macro {macro.get('name')} model", macro.get("model")))
    if not design.get("files") or not design.get("bench") or not design.get("model"):
        failures.append(f"{path}: design {design_name} lacks files, bench or model")
    for where, value in named:
        for word in paths_of(value):
            if word.startswith(COPIED):
                failures.append(f"{path}: {where} names the frozen {word}, "
                                f"not {PATCHED}{word}")
    return failures, True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs="+", type=Path)
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when a configuration fails (a check of this check)")
    args = parser.parse_args()
    failures = []
    judged = 0
    for path in args.configs:
        try:
            found, changed = check(path)
        except (OSError, tomllib.TOMLDecodeError) as error:
            found, changed = [f"{path}: cannot be read: {error}"], True
        failures += found
        judged += changed
    for failure in failures:
        print(f"  {failure}")
    if not judged:
        print("FAIL no configuration of a changed level was given")
        return 1
    if args.expect_fail:
        verdict = "PASS" if failures else "FAIL"
        print(f"{verdict} a configuration that names frozen sources is "
              f"{'found' if failures else 'not found'}")
        return 0 if failures else 1
    print(f"{'FAIL' if failures else 'PASS'} {judged} configurations of changed levels, "
          f"{len(failures)} frozen sources named")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
