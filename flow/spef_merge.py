#!/usr/bin/env python3
"""Replace some nets' parasitics in an extracted SPEF by estimated ones.

    spef_merge.py BASE ESTIMATE NETS OUT

BASE is the extraction of the routed slice, ESTIMATE a SPEF that
estimate_parasitics wrote for the same database, and NETS a file of net
names, one or more a line, whose pins have changed since the extraction and
which have no wires yet. OUT is BASE with those nets' sections taken out and
the estimate's sections of the same nets added, their names written out in
full. A session that reads OUT then has extracted parasitics on every other
net and an estimate on each changed one: OpenSTA's read_spef drops what
estimate_parasitics set, and a net left out of the file would have no wire.

The estimate's capacitances and resistances are scaled to the base file's
units (estimate_parasitics writes FF and KOHM, the extraction PF and OHM).
Fails when the two files differ in delimiters, on a unit that it cannot
read, or when the estimate lacks a named net.
"""

import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SAME_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
PREFIXES = {"K": 1e3, "": 1.0, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}
INDEX = re.compile(r"(?<![\w*\\])\*(\d+)(?=[:\s]|$)")


def plain(name):
    return name.replace("\\", "")


def read(path):
    """Header lines, name map, and the D_NET sections by their net token."""
    header = {}
    names = {}
    sections = []
    with open(path) as stream:
        state = "head"
        current = None
        for line in stream:
            words = line.split()
            if state == "head":
                if words and words[0] in HEADER_KEYS:
                    header[words[0]] = " ".join(words[1:])
                if line.startswith("*NAME_MAP"):
                    state = "map"
                elif line.startswith("*D_NET"):
                    state = "body"
            elif state == "map":
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0][1:]] = words[1]
                    continue
                if words:
                    state = "body"
            if state == "body":
                if line.startswith("*D_NET"):
                    current = [words[1], [line]]
                    sections.append(current)
                    continue
                if current is not None:
                    current[1].append(line)
                    if line.startswith("*END"):
                        current = None
    return header, names, sections


def unit(header, key, base):
    """The size of KEY's unit in BASE units (F or OHM)."""
    words = header.get(key, "").split()
    if len(words) != 2 or not words[1].endswith(base) or \
            words[1][:-len(base)] not in PREFIXES:
        sys.exit(f"spef_merge: cannot read {key} '{header.get(key)}'")
    return float(words[0]) * PREFIXES[words[1][:-len(base)]]


def scaled(line, factor):
    """LINE with its last word, a value, multiplied by FACTOR."""
    words = line.split()
    words[-1] = f"{float(words[-1]) * factor:.6g}"
    return " ".join(words) + "\n"


def rescale(lines, cap, res):
    out = []
    section = None
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            out.append(scaled(line, cap))
            continue
        if words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            out.append(line)
            continue
        if section == "*CAP" and words:
            out.append(scaled(line, cap))
        elif section == "*RES" and words:
            out.append(scaled(line, res))
        elif section == "*CONN" and "*L" in words:
            at = words.index("*L") + 1
            words[at] = f"{float(words[at]) * cap:.6g}"
            out.append(" ".join(words) + "\n")
        else:
            out.append(line)
    return out


def net_name(token, names):
    if token.startswith("*") and token[1:].isdigit():
        return names.get(token[1:], token)
    return token


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base_path, estimate_path, nets_path, out_path = sys.argv[1:]
    with open(nets_path) as stream:
        wanted = {plain(name) for name in stream.read().split()}

    base_header, base_names, _ = read(base_path)
    estimate_header, estimate_names, estimate_sections = read(estimate_path)
    for key in SAME_KEYS:
        if base_header.get(key) != estimate_header.get(key):
            sys.exit(f"spef_merge: {key} is '{base_header.get(key)}' in {base_path} "
                     f"and '{estimate_header.get(key)}' in {estimate_path}")

    cap = unit(estimate_header, "*C_UNIT", "F") / unit(base_header, "*C_UNIT", "F")
    res = unit(estimate_header, "*R_UNIT", "OHM") / unit(base_header, "*R_UNIT", "OHM")
    added = []
    found = set()
    for token, lines in estimate_sections:
        name = net_name(token, estimate_names)
        if plain(name) not in wanted:
            continue
        found.add(plain(name))
        added.extend(rescale(
            [INDEX.sub(lambda m: estimate_names.get(m.group(1), m.group(0)), line)
             for line in lines], cap, res))
    missing = wanted - found
    if missing:
        sys.exit(f"spef_merge: {len(missing)} nets have no section in {estimate_path}, "
                 f"for example {sorted(missing)[0]}")

    dropped = 0
    with open(base_path) as stream, open(out_path, "w") as out:
        skip = False
        for line in stream:
            if line.startswith("*D_NET"):
                skip = plain(net_name(line.split()[1], base_names)) in wanted
                dropped += skip
            if not skip:
                out.write(line)
            elif line.startswith("*END"):
                skip = False
        out.write("\n")
        out.writelines(added)
    print(f"spef_merge: {dropped} extracted nets replaced, "
          f"{len(found) - dropped} new, {len(found)} estimated nets written to {out_path}")


if __name__ == "__main__":
    main()
