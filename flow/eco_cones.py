# ============================================================================
# eco_cones.py    Changed register cones between two synthesized netlists
# ============================================================================

import argparse
import fnmatch
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

WORDS = 256
MASK = (1 << WORDS) - 1

FLOP = re.compile(r"^(DFF|SDF)")
ICG = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
AUTO_NAME = re.compile(r"^_\d+_$")
FLOP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")


def log(text):
    print(f"eco_cones: {text}", flush=True)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)


class FunctionParser:
    """Liberty function to a Python expression over v[pin] and MASK"""

    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse(self):
        expression = self.alternative()
        if self.peek() is not None:
            raise ValueError(f"trailing {self.peek()}")
        return expression

    def alternative(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return f"(MASK ^ {self.unary()})"
        value = self.primary()
        while self.peek() == "'":
            self.take()
            value = f"(MASK ^ {value})"
        return value

    def primary(self):
        item = self.take()
        if item == "(":
            value = self.alternative()
            if self.take() != ")":
                raise ValueError("unbalanced")
            return value
        if item == "0":
            return "0"
        if item == "1":
            return "MASK"
        return f"v[{item!r}]"


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                found = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if found and "direction : output" in pin.group(2).replace("  ", " "):
                    source = FunctionParser(found.group(1)).parse()
                    functions[(cell, pin.group(1))] = (found.group(1), compile(source, cell, "eval"))
    return functions


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def to_json(verilog, liberty_files, target):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_files)
    script += f"read_verilog {verilog}; hierarchy -top vf_slice; write_json {target}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    if AUTO_NAME.match(name):
        return None
    return FLOP_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, tag):
        with open(path) as source:
            module = json.load(source)["modules"]["vf_slice"]
        self.tag = tag
        self.cells = module["cells"]
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index + port.get('offset', 0)}]" if width > 1 or "[" in name else name
                if port["direction"] == "input":
                    self.inputs[bit] = label
                    self.driver[bit] = ("port", label, None)
                else:
                    self.outputs[label] = bit
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin)
        self.flops = {}
        self.auto_flops = []
        for name, cell in self.cells.items():
            if FLOP.match(cell["type"]):
                key = register_key(name)
                if key is None:
                    self.auto_flops.append(name)
                else:
                    self.flops[key] = name
        self.flop_key = {name: key for key, name in self.flops.items()}
        self.generic = False

    def kind(self, name):
        kind = self.cells[name]["type"]
        if FLOP.match(kind):
            return "flop"
        if ICG.match(kind):
            return "icg"
        if kind.startswith("fakeram"):
            return "macro"
        if TIE.match(kind):
            return "tie"
        if BUFFER.match(kind):
            return "buffer"
        return "logic"

    def input_pins(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")

    def pin_bit(self, name, pin):
        return self.cells[name]["connections"][pin][0]

    # Leaf of a bit, or None for a gate output
    def leaf(self, bit):
        if bit in ("0", "x", "z"):
            return "C0"
        if bit == "1":
            return "C1"
        source = self.driver.get(bit)
        if source is None:
            return "C0"
        if source[0] == "port":
            return f"I:{source[1]}"
        name, pin = source[1], source[2]
        kind = self.kind(name)
        if kind == "flop":
            key = self.flop_key.get(name)
            if key is not None:
                return f"F:{key}"
            return "A:unnamed" if self.generic else f"A:{self.tag}:{name}"
        if kind == "macro":
            index = self.cells[name]["connections"][pin].index(bit)
            return f"M:{name}/{pin}[{index}]"
        if kind == "icg":
            return f"G:{name}"
        if kind == "tie":
            return "C1" if self.cells[name]["type"].startswith("TIEHI") else "C0"
        return None

    # Clock source of a clock pin: the port or clock gate behind buffers
    def clock_source(self, bit):
        while True:
            source = self.driver.get(bit)
            if source is None:
                return "none"
            if source[0] == "port":
                return f"port:{source[1]}"
            name = source[1]
            kind = self.kind(name)
            if kind == "icg":
                return f"icg:{name}"
            if kind == "buffer":
                bit = self.pin_bit(name, "A")
                continue
            return f"cell:{name}"

    # Points whose function the change may alter, each with its bit
    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            connections = cell["connections"]
            if kind == "flop":
                key = self.flop_key.get(name, f"{self.tag}:{name}")
                for pin in self.input_pins(name):
                    if pin == "CLK":
                        continue
                    points[f"{pin}:{key}"] = connections[pin][0]
            elif kind == "icg":
                for pin in ("ENA", "SE"):
                    points[f"{pin}:{name}"] = connections[pin][0]
            elif kind == "macro":
                for pin in self.input_pins(name):
                    if pin == "clk":
                        continue
                    for index, bit in enumerate(connections[pin]):
                        points[f"MAC:{name}/{pin}[{index}]"] = bit
        for label, bit in self.outputs.items():
            points[f"OUT:{label}"] = bit
        return points

    def clock_points(self):
        points = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind in ("flop", "icg"):
                key = self.flop_key.get(name, name) if kind == "flop" else name
                points[key] = self.clock_source(cell["connections"]["CLK"][0])
            elif kind == "macro":
                points[name] = self.clock_source(cell["connections"]["clk"][0])
        return points


# ----------------------------------------------------------------------------
# Structural hash and random simulation
# ----------------------------------------------------------------------------

class Analysis:
    def __init__(self, netlist, functions, table, leaf_values):
        self.netlist = netlist
        self.functions = functions
        self.table = table
        self.leaf_values = leaf_values
        self.hashes = {}
        self.values = {}

    def leaf_value(self, key):
        if key == "C0":
            return 0
        if key == "C1":
            return MASK
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(WORDS)
        return self.leaf_values[key]

    # Both at once, without recursion
    def evaluate(self, root):
        stack = [root]
        netlist = self.netlist
        while stack:
            bit = stack[-1]
            if bit in self.hashes:
                stack.pop()
                continue
            leaf = netlist.leaf(bit)
            if leaf is not None:
                self.hashes[bit] = self.table.setdefault(("leaf", leaf), len(self.table))
                self.values[bit] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[bit][1], netlist.driver[bit][2]
            inputs = [netlist.pin_bit(name, p) for p in netlist.input_pins(name)]
            waiting = [b for b in inputs if b not in self.hashes]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if netlist.kind(name) == "buffer":
                self.hashes[bit] = self.hashes[inputs[0]]
                self.values[bit] = self.values[inputs[0]]
                continue
            kind = netlist.cells[name]["type"]
            function = self.functions.get((kind, pin))
            if function is None:
                opaque = f"U:{netlist.tag}:{name}/{pin}"
                self.hashes[bit] = self.table.setdefault(("leaf", opaque), len(self.table))
                self.values[bit] = self.leaf_value(opaque)
                continue
            pins = netlist.input_pins(name)
            key = ("gate", function[0], tuple(zip(pins, (self.hashes[b] for b in inputs))))
            self.hashes[bit] = self.table.setdefault(key, len(self.table))
            env = {"MASK": MASK, "v": dict(zip(pins, (self.values[b] for b in inputs)))}
            self.values[bit] = eval(function[1], env) & MASK
        return self.hashes[root], self.values[root]


# ----------------------------------------------------------------------------
# Equivalence of cone pairs
# ----------------------------------------------------------------------------

def verilog_id(text):
    return "\\" + re.sub(r"\s", "_", text) + " "


def cone_cells(netlist, roots):
    cells = set()
    leaves = set()
    stack = list(roots)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        leaf = netlist.leaf(bit)
        if leaf is not None:
            if leaf not in ("C0", "C1"):
                leaves.add(leaf)
            continue
        name = netlist.driver[bit][1]
        cells.add(name)
        for pin in netlist.input_pins(name):
            stack.append(netlist.pin_bit(name, pin))
    return cells, leaves


def write_cone_module(stream, module, netlist, pairs, side, all_leaves):
    prefix = module[0:2]
    roots = [pair[side] for pair in pairs]
    cells, leaves = cone_cells(netlist, roots)
    ports = [verilog_id("L:" + leaf) for leaf in sorted(all_leaves)]
    outputs = [f"p{index}" for index in range(len(pairs))]
    stream.write(f"module {module}({', '.join(ports + outputs)});\n")
    for port in ports:
        stream.write(f"  input {port};\n")
    for output in outputs:
        stream.write(f"  output {output};\n")

    def net(bit):
        leaf = netlist.leaf(bit)
        if leaf == "C0":
            return "1'b0"
        if leaf == "C1":
            return "1'b1"
        if leaf is not None:
            return verilog_id("L:" + leaf)
        return f"{prefix}{bit}"

    wires = set()
    for name in sorted(cells):
        cell = netlist.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if netlist.leaf(bit) is None:
                        wires.add(f"{prefix}{bit}")
    for wire in sorted(wires):
        stream.write(f"  wire {wire};\n")
    for name in sorted(cells):
        cell = netlist.cells[name]
        if netlist.kind(name) == "buffer":
            stream.write(f"  assign {prefix}{cell['connections']['Y'][0]} = {net(cell['connections']['A'][0])};\n")
            continue
        connections = []
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                connections.append(f".{pin}({prefix}{bits[0]})")
            else:
                connections.append(f".{pin}({net(bits[0])})")
        stream.write(f"  {cell['type']} {verilog_id(prefix + name)}({', '.join(connections)});\n")
    for index, pair in enumerate(pairs):
        stream.write(f"  assign p{index} = {net(pair[side])};\n")
    stream.write("endmodule\n")


def prove_pairs(old, new, pairs, liberty_files, work, label):
    """Pairs of (old bit, new bit); returns the indices proved equal"""
    if not pairs:
        return set()
    all_leaves = set()
    for netlist, side in ((old, 0), (new, 1)):
        all_leaves |= cone_cells(netlist, [pair[side] for pair in pairs])[1]
    verilog = os.path.join(work, f"{label}.v")
    with open(verilog, "w") as stream:
        write_cone_module(stream, "gold", old, pairs, 0, all_leaves)
        write_cone_module(stream, "gate", new, pairs, 1, all_leaves)
    libraries = [path for path in liberty_files if "_SEQ_" not in path and "fakeram" not in path]
    script = os.path.join(work, f"{label}.ys")
    with open(script, "w") as stream:
        for path in libraries:
            stream.write(f"read_liberty {path}\n")
        stream.write(f"read_verilog {verilog}\n")
        stream.write("hierarchy -check\nflatten gold gate\nopt_clean\n")
        stream.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
        stream.write("equiv_simple\nequiv_status\n")
    started = time.time()
    result = subprocess.run(["yosys", "-s", script], capture_output=True, text=True)
    with open(os.path.join(work, f"{label}.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"equivalence run {label} failed, see {label}.log")
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", result.stdout)
    if found is None:
        if re.search(r"Found (\d+) \$equiv cells", result.stdout) is None:
            raise RuntimeError(f"equivalence run {label} gave no status")
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\p(\d+)_gold ", result.stdout):
        unproven.add(int(match.group(1)))
    proved = set(range(len(pairs))) - unproven
    expected = int(found.group(1)) if found else len(pairs)
    if found and (expected != len(proved) or int(found.group(2)) != len(unproven)):
        raise RuntimeError(f"equivalence run {label}: status and list of unproven cells disagree")
    log(f"{label}: {len(pairs)} pairs, {len(proved)} proved equal, {len(unproven)} not, "
        f"{time.time() - started:.0f} s")
    return proved


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database-cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds or rewires, as globs")
    parser.add_argument("--check", action="store_true",
                        help="fail unless every endpoint of the new netlist is proved equal")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    os.makedirs(arguments.work, exist_ok=True)
    liberty_files = sorted(arguments.liberty)

    # Netlists and cell functions
    for label, path in (("frozen", arguments.frozen), ("new", arguments.new)):
        to_json(path, liberty_files, os.path.join(arguments.work, f"{label}.json"))
    old = Netlist(os.path.join(arguments.work, "frozen.json"), "old")
    new = Netlist(os.path.join(arguments.work, "new.json"), "new")
    functions = read_functions([path for path in liberty_files if "fakeram" not in path])
    log(f"{len(functions)} cell functions, frozen {len(old.cells)} cells, new {len(new.cells)} cells")

    if not arguments.check and not (arguments.database_cells and arguments.plan):
        parser.error("--database-cells and --plan are needed unless --check is given")
    database = {}
    with open(arguments.database_cells or os.devnull) as source:
        for line in source:
            name, master, output = line.rstrip("\n").split("\t")
            database[name] = (master, output.split())

    # Unnamed registers are paired by the structure of their next state
    table = {}
    leaf_values = {}
    for netlist in (old, new):
        netlist.generic = True
        netlist.analysis = Analysis(netlist, functions, table, leaf_values)
    pair_old = {}
    for name in old.auto_flops:
        pair_old.setdefault(old.analysis.evaluate(old.pin_bit(name, "D"))[0], []).append(name)
    pair_new = {}
    for name in new.auto_flops:
        pair_new.setdefault(new.analysis.evaluate(new.pin_bit(name, "D"))[0], []).append(name)

    # Registers of the same structure pair in name order, which the comparison
    # of their next states below then checks
    def number(name):
        return int(name.strip("_"))

    paired = 0
    for bit_hash, names in pair_new.items():
        candidates = pair_old.get(bit_hash, [])
        if len(candidates) != len(names):
            continue
        for old_name, new_name in zip(sorted(candidates, key=number), sorted(names, key=number)):
            key = f"auto:{old_name}"
            old.flop_key[old_name] = key
            new.flop_key[new_name] = key
            old.flops[key] = old_name
            new.flops[key] = new_name
            paired += 1

    # The rest pair in name order when as many are left on both sides. A wrong
    # pair costs only size: the next-state comparison finds the register
    # changed and copies its cone onto the frozen register.
    old_left = sorted((n for n in old.auto_flops if n not in old.flop_key), key=number)
    new_left = sorted((n for n in new.auto_flops if n not in new.flop_key), key=number)
    if len(old_left) == len(new_left):
        for old_name, new_name in zip(old_left, new_left):
            key = f"auto:{old_name}"
            old.flop_key[old_name] = key
            new.flop_key[new_name] = key
            old.flops[key] = old_name
            new.flops[key] = new_name
            paired += 1
    table.clear()
    leaf_values.clear()
    for netlist in (old, new):
        netlist.generic = False
        netlist.analysis = Analysis(netlist, functions, table, leaf_values)
    log(f"registers: frozen {len(old.flops)}, new {len(new.flops)}, "
        f"{paired} of {len(new.auto_flops)} unnamed paired by structure")

    # Endpoints compared by structure, then by simulation
    old_points = old.endpoints()
    new_points = new.endpoints()
    same = []
    to_prove = []
    changed = []
    added = []
    for point, bit in sorted(new_points.items()):
        new_hash, new_value = new.analysis.evaluate(bit)
        if point not in old_points:
            added.append(point)
            continue
        old_hash, old_value = old.analysis.evaluate(old_points[point])
        if old_hash == new_hash:
            same.append(point)
        elif old_value == new_value:
            to_prove.append(point)
        else:
            changed.append(point)
    removed = sorted(set(old_points) - set(new_points))
    log(f"endpoints: {len(same)} equal in structure, {len(to_prove)} to prove, "
        f"{len(changed)} changed, {len(added)} new, {len(removed)} removed")

    proved = prove_pairs(old, new, [(old_points[p], new_points[p]) for p in to_prove],
                         liberty_files, arguments.work, "endpoints")
    for index, point in enumerate(to_prove):
        if index not in proved:
            changed.append(point)
    changed.sort()

    # Clocks of registers, gates and macros
    old_clocks = old.clock_points()
    new_clocks = new.clock_points()
    clock_changes = sorted(k for k in new_clocks if k in old_clocks and old_clocks[k] != new_clocks[k])

    # A check of the changed layout's netlist against the new one: scan pins
    # and buffers aside, nothing may differ
    if arguments.check:
        skipped = [p for p in changed if p.startswith("OUT:") and
                   any(fnmatch.fnmatchcase(p[4:], pattern) for pattern in arguments.inserted)]
        changed = [p for p in changed if p not in skipped]
        if skipped:
            log(f"{len(skipped)} inserted outputs left out: {' '.join(skipped)}")
        missing = sorted(k for k in new_clocks if k not in old_clocks)
        for title, items in (("differs", changed), ("missing", added),
                             ("missing register", missing), ("clock differs", clock_changes)):
            for item in items:
                print(f"eco_cones: {title} {item}")
        if changed or added or missing or clock_changes:
            log(f"FAIL: {len(changed)} endpoints differ, {len(added)} endpoints and "
                f"{len(missing)} registers missing, {len(clock_changes)} clocks differ")
            return 1
        log(f"PASS: {len(same)} endpoints equal in structure, {len(to_prove)} proved equal")
        return 0

    # Frozen nets that the database still has, by structure and by value
    def database_source(netlist, bit):
        source = netlist.driver.get(bit)
        if source is None or source[0] != "cell":
            return None
        name, pin = source[1], source[2]
        entry = database.get(db_name(name))
        if entry is None or pin not in entry[1]:
            return None
        return (db_name(name), pin)

    by_hash = {}
    by_value = {}
    for bit in list(old.driver):
        source = old.driver[bit]
        if source[0] != "cell" or old.kind(source[1]) != "logic":
            continue
        found = database_source(old, bit)
        if found is None:
            continue
        bit_hash, value = old.analysis.evaluate(bit)
        by_hash.setdefault(bit_hash, bit)
        by_value.setdefault(value, bit)

    # Rounds: every new gate that the changed points need is matched to a
    # frozen net of the same value, the matches are proved, and the gates whose
    # match fails are copied with their inputs in the next round
    rejected = set()
    proven_reuse = {}
    round_number = 0
    while True:
        round_number += 1
        needed = set()
        candidates = {}
        stack = [new_points[p] for p in changed + added]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if new.leaf(bit) is not None:
                continue
            bit_hash, value = new.analysis.evaluate(bit)
            if bit_hash in by_hash:
                continue
            if bit in proven_reuse:
                continue
            if value in by_value and bit not in rejected:
                candidates[bit] = by_value[value]
                continue
            name = new.driver[bit][1]
            if new.kind(name) == "buffer":
                stack.append(new.pin_bit(name, "A"))
                continue
            needed.add(name)
            for pin in new.input_pins(name):
                stack.append(new.pin_bit(name, pin))
        if not candidates:
            break
        pairs = [(old_bit, new_bit) for new_bit, old_bit in candidates.items()]
        proved = prove_pairs(old, new, pairs, liberty_files, arguments.work, f"reuse_{round_number}")
        for index, (old_bit, new_bit) in enumerate(pairs):
            if index in proved:
                proven_reuse[new_bit] = old_bit
            else:
                rejected.add(new_bit)
        if round_number > 8:
            raise RuntimeError("reuse rounds do not settle")

    # ------------------------------------------------------------------------
    # Plan for the database
    # ------------------------------------------------------------------------

    new_flop_names = sorted(new.flops[key] for key in new.flops if key not in old.flops)
    removed_flops = sorted(old.flops[key] for key in old.flops if key not in new.flops)
    new_gate_names = sorted(needed)

    def source_of(bit):
        leaf = new.leaf(bit)
        if leaf == "C0" or leaf == "C1":
            return f"const {leaf[1]}"
        if leaf is not None:
            kind, _, rest = leaf.partition(":")
            if kind == "I":
                return f"port {{{rest}}}"
            if kind == "F" or kind == "A":
                name = new.driver[bit][1]
                key = new.flop_key.get(name)
                if key in old.flops:
                    return f"pin {{{db_name(old.flops[key])}}} QN"
                return f"pin {{{db_name(name)}}} QN"
            if kind == "M":
                name, pin = new.driver[bit][1], new.driver[bit][2]
                index = new.cells[name]["connections"][pin].index(bit)
                return f"pin {{{db_name(name)}}} {{{pin}[{index}]}}"
            raise RuntimeError(f"no database source for leaf {leaf}")
        source = new.driver[bit]
        if source[1] in needed:
            return f"pin {{eco_{db_name(source[1])}}} {source[2]}"
        bit_hash = new.analysis.evaluate(bit)[0]
        old_bit = by_hash.get(bit_hash, proven_reuse.get(bit))
        if old_bit is None and new.kind(source[1]) == "buffer":
            return source_of(new.pin_bit(source[1], "A"))
        if old_bit is None:
            raise RuntimeError(f"net of {source[1]} has no source")
        name, pin = database_source(old, old_bit)
        return f"pin {{{name}}} {pin}"

    # Gates in order of their inputs
    order = []
    placed = set()
    for name in new_gate_names:
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in placed:
                continue
            if expanded:
                placed.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            for pin in new.input_pins(current):
                driver = new.driver.get(new.pin_bit(current, pin))
                if driver and driver[0] == "cell" and driver[1] in needed and driver[1] not in placed:
                    stack.append((driver[1], False))

    with open(arguments.plan, "w") as plan:
        plan.write("# Generated by flow/eco_cones.py\n")
        plan.write("set eco_new_flops {\n")
        for name in new_flop_names:
            cell = new.cells[name]
            clock = new.clock_source(cell["connections"]["CLK"][0])
            plan.write(f"  {{{{{db_name(name)}}} {cell['type']} {{{clock}}}}}\n")
        plan.write("}\nset eco_removed_flops {\n")
        for name in removed_flops:
            plan.write(f"  {{{db_name(name)}}}\n")
        plan.write("}\nset eco_gates {\n")
        for name in order:
            cell = new.cells[name]
            inputs = " ".join(f"{pin} {{{source_of(new.pin_bit(name, pin))}}}" for pin in new.input_pins(name))
            outputs = " ".join(pin for pin, d in cell["port_directions"].items() if d == "output")
            plan.write(f"  {{{{eco_{db_name(name)}}} {cell['type']} {{{inputs}}} {{{outputs}}}}}\n")
        plan.write("}\nset eco_connections {\n")
        for point in changed + added:
            kind, _, rest = point.partition(":")
            source = source_of(new_points[point])
            if kind == "OUT":
                plan.write(f"  {{port {{{rest}}} {{}} {{{source}}}}}\n")
            elif kind == "MAC":
                name, _, pin = rest.partition("/")
                plan.write(f"  {{pin {{{db_name(name)}}} {{{pin}}} {{{source}}}}}\n")
            elif kind in ("ENA", "SE"):
                plan.write(f"  {{pin {{{db_name(rest)}}} {kind} {{{source}}}}}\n")
            else:
                name = new.flops.get(rest)
                if name is None:
                    raise RuntimeError(f"endpoint {point} names no register")
                target = old.flops[rest] if rest in old.flops else name
                plan.write(f"  {{pin {{{db_name(target)}}} {kind} {{{source}}}}}\n")
        plan.write("}\nset eco_clock_changes {\n")
        for key in clock_changes:
            name = old.flops.get(key, key)
            plan.write(f"  {{{{{db_name(name)}}} {{{new_clocks[key]}}}}}\n")
        plan.write("}\n")

    # Report
    report = os.path.join(arguments.work, "cones.rpt")
    with open(report, "w") as stream:
        stream.write(f"frozen registers        {len(old.flops)}\n")
        stream.write(f"new registers           {len(new_flop_names)}\n")
        stream.write(f"removed registers       {len(removed_flops)}\n")
        stream.write(f"endpoints equal         {len(same)} by structure, "
                     f"{len(to_prove) - len([p for p in to_prove if p in changed])} proved\n")
        stream.write(f"endpoints changed       {len(changed)}\n")
        stream.write(f"endpoints new           {len(added)}\n")
        stream.write(f"endpoints removed       {len(removed)}\n")
        stream.write(f"clock changes           {len(clock_changes)}\n")
        stream.write(f"gates copied            {len(order)}\n")
        stream.write(f"nets reused by proof    {len(proven_reuse)}\n")
        for title, items in (("changed", changed), ("new", added), ("removed", removed),
                             ("clock", clock_changes), ("new register", new_flop_names),
                             ("removed register", removed_flops)):
            for item in items:
                stream.write(f"{title:<18}{item}\n")
    log(f"{len(order)} gates to copy, {len(proven_reuse)} nets reused by proof, "
        f"{len(new_flop_names)} new and {len(removed_flops)} removed registers, "
        f"{len(clock_changes)} clock changes")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
