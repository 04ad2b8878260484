#!/usr/bin/env python3
# Metal-only change planner
"""Compare release 1.2's final netlist with a new synthesized netlist and plan
the change onto spare cells.

Inputs are netlist dumps written by flow/metal_change.tcl (one line a port,
instance and pin). The result is a Tcl file of odb edits and a report.
"""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
import zlib
from collections import defaultdict

WIDTH = 8192
SEGMENTS = 8
SEGMENT = WIDTH // SEGMENTS
MASK = (1 << WIDTH) - 1
MAX_FANOUT = 8
LEAF_REACH = 60000
# Repeaters on long changed nets, in database units (1,000 a micron)
REPEAT_REACH = 150000
BUFFER_REACH = 120000
LOCAL_REACH = 40000
SPARE_KINDS = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1", "sg13g2_nor3_1", "sg13g2_inv_1",
               "sg13g2_buf_2", "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"]
SPARE_FLOP = "sg13g2_sdfrbpq_1"
# Spare gates that stand in for another kind with inputs joined
SUBSTITUTES = {
    "sg13g2_inv_1": [("sg13g2_nand2_1", {"A": "A", "B": "A", "Y": "Y"}),
                     ("sg13g2_nor2_1", {"A": "A", "B": "A", "Y": "Y"}),
                     ("sg13g2_nand3_1", {"A": "A", "B": "A", "C": "A", "Y": "Y"}),
                     ("sg13g2_nor3_1", {"A": "A", "B": "A", "C": "A", "Y": "Y"})],
    "sg13g2_nand2_1": [("sg13g2_nand3_1", {"A": "A", "B": "B", "C": "A", "Y": "Y"})],
    "sg13g2_nor2_1": [("sg13g2_nor3_1", {"A": "A", "B": "B", "C": "A", "Y": "Y"})],
}
HELD_LOW = ["test_mode", "scan_enable"]
SHIFT_PINS = {"SCD"}
# Scan outputs are tied low in the RTL and driven by the chains in the layout
SCAN_OUTPUTS = "scan_out"


def fail(message):
    print(f"eco_diff: FAIL {message}")
    sys.exit(1)


# Liberty functions

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    """Turn a Liberty function into a Python expression over v[pin]."""
    tokens = tokenize(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = peek()
        if token == "!":
            take()
            return f"(M & ~{primary()})"
        if token == "(":
            take()
            inner = expr_or()
            if take() != ")":
                raise ValueError(text)
            result = inner
        elif token == "1":
            take()
            result = "M"
        elif token == "0":
            take()
            result = "0"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            take()
            result = f"v[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(M & ~{result})"
        return result

    def expr_and():
        result = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                result = f"({result} & {primary()})"
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                result = f"({result} & {primary()})"
            else:
                return result

    def expr_xor():
        result = expr_and()
        while peek() == "^":
            take()
            result = f"({result} ^ {expr_and()})"
        return result

    def expr_or():
        result = expr_xor()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {expr_xor()})"
        return result

    result = expr_or()
    if position[0] != len(tokens):
        raise ValueError(text)
    return result


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_close == -1:
            raise ValueError("unbalanced Liberty group")
        if next_open != -1 and next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return index


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = text[match.end():block_end(text, match.end())]
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body))
        functions = {}
        clocks = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_name = pin.group(1)
            pin_body = body[pin.end():block_end(body, pin.end())]
            pin_body = re.sub(r"\b(timing|internal_power)\s*\([^)]*\)\s*\{", "{", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                clocks.add(pin_name)
            if direction and direction.group(1) == "output" and function and not sequential:
                functions[pin_name] = compile(parse_function(function.group(1)), f"{name}/{pin_name}", "eval")
        cells[name] = {"sequential": sequential, "functions": functions, "clocks": clocks}
    return cells


# Netlist dumps

class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        current = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "T":
                net = fields[3] if len(fields) > 3 else None
                self.ports[fields[1]] = (fields[2], net)
                if net:
                    if fields[2] == "INPUT":
                        self.driver[net] = ("port", fields[1])
                    else:
                        self.loads[net].append(("port", fields[1]))
            elif fields[0] == "I":
                current = fields[1]
                self.insts[current] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                       "status": fields[5], "pins": {}, "dirs": {}}
            elif fields[0] == "P":
                pin, direction, sig, net = fields[1], fields[2], fields[3], fields[4]
                if sig in ("POWER", "GROUND"):
                    continue
                inst = self.insts[current]
                inst["pins"][pin] = net
                inst["dirs"][pin] = direction
                if direction == "OUTPUT":
                    self.driver[net] = (current, pin)
                else:
                    self.loads[net].append((current, pin))
        self.cells = cells
        self.alias = {}
        for name, inst in self.insts.items():
            if inst["master"] not in cells and not inst["master"].startswith("RM_"):
                if inst["pins"]:
                    fail(f"no Liberty function for {inst['master']} ({name})")

    def is_state(self, inst):
        master = inst["master"]
        return master.startswith("RM_") or self.cells[master]["sequential"]


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def variable_word(key, seed):
    # Segments with ones at 1/2, 1/4, 3/4, 1/8, 7/8, 1/16, 15/16 and 1/32,
    # so that wide ORs and ANDs also change value
    generator = random.Random(zlib.crc32(key.encode()) ^ seed)
    parts = []
    for depth, invert in ((1, False), (2, False), (2, True), (3, False), (3, True), (4, False), (4, True),
                          (5, False)):
        word = (1 << SEGMENT) - 1
        for _ in range(depth):
            word &= generator.getrandbits(SEGMENT)
        if invert:
            word ^= (1 << SEGMENT) - 1
        parts.append(word)
    word = 0
    for part in parts:
        word = (word << SEGMENT) | part
    return word


def simulate(netlist, variables, seed, zero_keys=(), forced=None, order=None):
    """Evaluate every net. State outputs and input ports are variables."""
    values = {}
    for port, (direction, net) in netlist.ports.items():
        if direction == "INPUT" and net:
            values[net] = 0 if port in HELD_LOW else variable_word("port:" + port, seed)
    for name, inst in netlist.insts.items():
        if not netlist.is_state(inst):
            continue
        key = netlist.alias.get(name, register_key(name))
        for pin, direction in inst["dirs"].items():
            if direction == "OUTPUT":
                variable = f"{key}:{pin}"
                variables.add(variable)
                values[inst["pins"][pin]] = 0 if variable in zero_keys else variable_word(variable, seed)
    if forced:
        values.update(forced)
    if order is None:
        order = topological_order(netlist)
    for name in order:
        inst = netlist.insts[name]
        cell = netlist.cells[inst["master"]]
        v = {pin: values.get(net, 0) for pin, net in inst["pins"].items() if inst["dirs"][pin] != "OUTPUT"}
        for pin, code in cell["functions"].items():
            net = inst["pins"].get(pin)
            if net is None or (forced and net in forced):
                continue
            values[net] = eval(code, {"M": MASK, "v": v})
    return values


def topological_order(netlist):
    pending = {}
    users = defaultdict(list)
    ready = []
    for name, inst in netlist.insts.items():
        if netlist.is_state(inst) or not netlist.cells[inst["master"]]["functions"]:
            continue
        count = 0
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] == "OUTPUT":
                continue
            source = netlist.driver.get(net)
            if source and source[0] != "port" and not netlist.is_state(netlist.insts[source[0]]) \
                    and netlist.cells[netlist.insts[source[0]]["master"]]["functions"]:
                count += 1
                users[source[0]].append(name)
        pending[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(pending):
        fail(f"combinational loop among {len(pending) - len(order)} cells")
    return order


def endpoints(netlist, values):
    """Next-state inputs of state elements and outputs, by key."""
    result = {}
    for name, inst in netlist.insts.items():
        if not netlist.is_state(inst):
            continue
        key = netlist.alias.get(name, register_key(name))
        clocks = netlist.cells[inst["master"]]["clocks"] if inst["master"] in netlist.cells else set()
        for pin, direction in inst["dirs"].items():
            if direction == "OUTPUT" or pin in clocks or pin in SHIFT_PINS:
                continue
            result[f"{key}:{pin}"] = (values.get(inst["pins"][pin], 0), inst["pins"][pin])
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and net and not port.startswith(SCAN_OUTPUTS):
            result["port:" + port] = (values.get(net, 0), net)
    return result


def popcount(word):
    return bin(word).count("1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="chain listing of release 1.2")
    parser.add_argument("--chains-out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--covered", required=True, help="spare outputs under held Metal2 (scripts/spare_cover.py)")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    print("eco_diff: reading Liberty")
    cells = read_liberty(args.liberty)
    print("eco_diff: reading netlists")
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    print(f"eco_diff: base {len(base.insts)} instances, new {len(new.insts)} instances")

    base_order = topological_order(base)
    new_order = topological_order(new)
    base_variables = set()
    new_variables = set()
    base_values = simulate(base, base_variables, args.seed, order=base_order)
    new_values = simulate(new, new_variables, args.seed, order=new_order)
    added = sorted(new_variables - base_variables)
    added_registers = sorted({variable.rsplit(":", 1)[0] for variable in added})

    # Leave out new registers that nothing reads, as the layout flow did
    def observable(register):
        names = [name for name in new.insts if register_key(name) == register]
        stack = [net for name in names for pin, net in new.insts[name]["pins"].items()
                 if new.insts[name]["dirs"][pin] == "OUTPUT"]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst_name, pin in new.loads.get(net, []):
                if inst_name == "port":
                    return True
                inst = new.insts[inst_name]
                if new.is_state(inst):
                    if register_key(inst_name) not in added_registers:
                        if pin not in cells.get(inst["master"], {}).get("clocks", set()):
                            return True
                        continue
                stack += [out for out_pin, out in inst["pins"].items() if inst["dirs"][out_pin] == "OUTPUT"]
        return False

    unread = [register for register in added_registers if not observable(register)]
    if unread:
        print(f"eco_diff: {len(unread)} new registers are read by nothing and left out: {', '.join(unread)}")
    added_registers = [register for register in added_registers if register not in unread]
    print(f"eco_diff: {len(added_registers)} registers only in the new netlist: {', '.join(added_registers)}")
    zero_values = simulate(new, set(), args.seed, zero_keys=set(added), order=new_order)

    base_ends = endpoints(base, base_values)
    new_ends = endpoints(new, new_values)
    changed = sorted(key for key in new_ends if key in base_ends and base_ends[key][0] != new_ends[key][0])
    missing = sorted(key for key in new_ends if key not in base_ends
                     and key.rsplit(":", 1)[0] not in added_registers and key.rsplit(":", 1)[0] not in unread)
    if missing:
        fail(f"{len(missing)} endpoints of the new netlist have no counterpart, first {missing[:5]}")
    print(f"eco_diff: {len(changed)} endpoints differ: {' '.join(changed[:40])}")

    # Index release 1.2's nets by value
    by_value = defaultdict(list)
    for net, value in base_values.items():
        by_value[value].append(net)

    def trusted(value):
        ones = popcount(value)
        return 8 <= ones <= WIDTH - 8

    # Nets behind a rectification point change with it, so the new logic may
    # not read them, or it would close a loop
    blocked = set()

    def base_equivalents(net):
        """Release 1.2 nets with the new net's value, or None."""
        value = new_values.get(net, 0)
        if value != zero_values.get(net, 0):
            return None
        candidates = [c for c in by_value.get(value, []) if c not in blocked]
        if not candidates:
            return None
        if trusted(value):
            return candidates
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and new.insts[driver[0]]["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            return [c for c in candidates if (base.driver.get(c) or ("port",))[0] != "port"
                    and base.insts.get(base.driver[c][0], {}).get("master") in ("sg13g2_tiehi", "sg13g2_tielo")]
        named = [c for c in candidates if c == net]
        return named or None

    # Fan-out cones of release 1.2 for forced evaluation
    base_users = defaultdict(list)
    for name in base_order:
        inst = base.insts[name]
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] != "OUTPUT":
                base_users[net].append(name)
    position = {name: index for index, name in enumerate(base_order)}

    def forced_values(assignments):
        """Values of release 1.2 with some nets forced."""
        values = dict(base_values)
        values.update(assignments)
        touched = set()
        frontier = list(assignments)
        while frontier:
            net = frontier.pop()
            for user in base_users[net]:
                if user not in touched:
                    touched.add(user)
                    for pin, out in base.insts[user]["pins"].items():
                        if base.insts[user]["dirs"][pin] == "OUTPUT":
                            frontier.append(out)
        for name in sorted(touched, key=position.get):
            inst = base.insts[name]
            v = {pin: values.get(net, 0) for pin, net in inst["pins"].items() if inst["dirs"][pin] != "OUTPUT"}
            for pin, code in cells[inst["master"]]["functions"].items():
                net = inst["pins"].get(pin)
                if net is not None and net not in assignments:
                    values[net] = eval(code, {"M": MASK, "v": v})
        return values

    def patch_cone(root):
        """New-netlist cells behind a net, cut where release 1.2 has the value."""
        cone = []
        inputs = {}
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if net != root:
                equivalents = base_equivalents(net)
                if equivalents:
                    inputs[net] = ("base", equivalents)
                    continue
            if driver is None:
                fail(f"net {net} of the new netlist has no driver and no counterpart")
            if driver[0] == "port":
                equivalents = base_equivalents(net)
                if not equivalents:
                    fail(f"port net {net} has no counterpart")
                inputs[net] = ("base", equivalents)
                continue
            inst = new.insts[driver[0]]
            if new.is_state(inst):
                key = f"{register_key(driver[0])}:{driver[1]}"
                if key in added:
                    inputs[net] = ("register", register_key(driver[0]))
                    continue
                fail(f"net {net} comes from state {driver[0]} with no counterpart")
            cone.append(driver[0])
            for pin, source in inst["pins"].items():
                if inst["dirs"][pin] != "OUTPUT":
                    stack.append(source)
        return cone, inputs

    # Find rectification points
    candidates = []
    for net, value in new_values.items():
        if value == zero_values.get(net, 0):
            continue
        for target in by_value.get(zero_values.get(net, 0), []):
            if not trusted(zero_values.get(net, 0)) and target != net:
                continue
            driver = base.driver.get(target)
            if driver is None or driver[0] == "port" or base.is_state(base.insts[driver[0]]):
                continue
            candidates.append((target, net))
    print(f"eco_diff: {len(candidates)} candidate points")
    points = []
    remaining = set(changed)
    current = {}
    while remaining:
        best = None
        for target, net in candidates:
            if target in current:
                continue
            trial = dict(current)
            trial[target] = new_values[net]
            values = forced_values(trial)
            fixed = 0
            broken = 0
            for key in base_ends:
                if key not in new_ends:
                    continue
                now = values.get(base_ends[key][1], 0)
                if now == new_ends[key][0]:
                    fixed += key in remaining
                elif key not in remaining:
                    broken += 1
            if broken or not fixed:
                continue
            cone, _ = patch_cone(net)
            score = (fixed, -len(cone), target == net)
            if best is None or score > best[0]:
                best = (score, target, net)
        if best is None:
            fail(f"no rectification point fixes the {len(remaining)} endpoints left, first {sorted(remaining)[:5]}")
        _, target, net = best
        current[target] = new_values[net]
        values = forced_values(current)
        remaining = {key for key in changed if values.get(base_ends[key][1], 0) != new_ends[key][0]}
        points.append((target, net))
        print(f"eco_diff: point {target} takes new net {net}, {len(remaining)} endpoints left")

    # Block the fan-out of every point
    frontier = [target for target, _ in points]
    while frontier:
        net = frontier.pop()
        if net in blocked:
            continue
        blocked.add(net)
        for user in base_users[net]:
            for pin, out in base.insts[user]["pins"].items():
                if base.insts[user]["dirs"][pin] == "OUTPUT":
                    frontier.append(out)
    print(f"eco_diff: {len(blocked)} nets lie behind the points and are not read by the new logic")

    # Collect the new logic
    roots = {}
    for target, net in points:
        roots[net] = ("point", target)
    register_inputs = {}
    for register in added_registers:
        name = next(n for n in new.insts if register_key(n) == register)
        inst = new.insts[name]
        register_inputs[register] = {"inst": name}
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] == "OUTPUT" or pin in cells[inst["master"]]["clocks"]:
                continue
            roots.setdefault(net, ("register", register))
            register_inputs[register][pin] = net
    logic = []
    inputs = {}
    for root, (kind, _) in roots.items():
        if kind == "register":
            equivalents = base_equivalents(root)
            driver = new.driver.get(root)
            if equivalents:
                inputs[root] = ("base", equivalents)
                continue
            if driver and driver[0] != "port" and new.is_state(new.insts[driver[0]]) \
                    and f"{register_key(driver[0])}:{driver[1]}" in added:
                inputs[root] = ("register", register_key(driver[0]))
                continue
        cone, cone_inputs = patch_cone(root)
        for name in cone:
            if name not in logic:
                logic.append(name)
        inputs.update(cone_inputs)
    print(f"eco_diff: new logic of {len(logic)} cells from {len(inputs)} inputs")

    # Map the new logic onto the spare kinds
    os.makedirs(args.work, exist_ok=True)
    roots_needed = [root for root in roots if root not in inputs]
    mapped = map_logic(new, logic, inputs, roots_needed, args.liberty, cells, args.work)

    plan = place_change(base, new, points, roots, inputs, mapped, register_inputs, added_registers, args)
    check_plan(base, new, plan, new_ends, args.seed)
    write_edits(plan, args.edits)
    write_report(plan, changed, points, added_registers, args.report)
    if args.chains_out:
        update_chains(args.chains, args.chains_out, plan)
    print(f"eco_diff: PASS {len(plan['cells'])} spare cells and {len(plan['flops'])} spare flops used, "
          f"{len(plan['nets'])} nets changed")


def check_plan(base, new, plan, new_ends, seed):
    """Apply the plan to release 1.2's netlist and simulate it again."""
    outputs = {"X", "Y", "Q"}
    for inst, pin, old, net in plan["moves"]:
        base.insts[inst]["pins"][pin] = net
    for inst, pin, net in plan["connect"]:
        base.insts[inst]["pins"][pin] = net
        base.insts[inst]["dirs"][pin] = "OUTPUT" if pin in outputs else "INPUT"
    for flop in plan["flops"]:
        base.alias[flop["spare"]] = flop["register"]
    base.driver = {}
    base.loads = defaultdict(list)
    for port, (direction, net) in base.ports.items():
        if net:
            if direction == "INPUT":
                base.driver[net] = ("port", port)
            else:
                base.loads[net].append(("port", port))
    for name, inst in base.insts.items():
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] == "OUTPUT":
                if net in base.driver:
                    fail(f"net {net} has two drivers after the change")
                base.driver[net] = (name, pin)
            else:
                base.loads[net].append((name, pin))
    values = simulate(base, set(), seed, order=topological_order(base))
    ends = endpoints(base, values)
    missing = [key for key in new_ends if key not in ends and key.rsplit(":", 1)[0] in base.alias.values()]
    wrong = sorted(key for key in new_ends if key in ends and ends[key][0] != new_ends[key][0])
    if missing or wrong:
        fail(f"the changed netlist differs from the new one at {len(wrong)} endpoints {wrong[:5]}, "
             f"{len(missing)} missing {missing[:5]}")
    print(f"eco_diff: the changed netlist matches the new one at {len([k for k in new_ends if k in ends])} "
          "endpoints over every vector")


def map_logic(new, logic, inputs, roots, liberty, cells, work):
    """Remap the cone with Yosys and ABC onto the spare kinds only."""
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    ports = []
    for net in inputs:
        ports.append(f"input {wire(net)}")
    for net in roots:
        ports.append(f"output {wire(net)}")
    body = []
    for name in logic:
        inst = new.insts[name]
        for pin, code in cells[inst["master"]]["functions"].items():
            net = inst["pins"].get(pin)
            if net is None:
                continue
            source = function_text(liberty, inst["master"], pin)
            text = verilog_expression(source, {p: wire(n) for p, n in inst["pins"].items()})
            if net not in roots:
                body.append(f"  wire {wire(net)};")
            body.append(f"  assign {wire(net)} = {text};")
    lines.append(f"module patch ({', '.join(ports)});")
    lines.extend(body)
    lines.append("endmodule")
    source_path = os.path.join(work, "patch.v")
    with open(source_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    dont_use = " ".join(f"-dont_use {cell}" for cell in sorted(cells) if cell not in SPARE_KINDS)
    script = (f"read_verilog {source_path}; synth -top patch -flatten; "
              f"abc -liberty {liberty} {dont_use}; opt_clean; "
              f"write_json {os.path.join(work, 'patch.json')}; stat")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "patch_yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"Yosys could not map the new logic: {result.stderr[-400:]}")
    design = json.load(open(os.path.join(work, "patch.json")))["modules"]["patch"]
    reverse = {value: key for key, value in names.items()}
    bits = {}
    for port, data in design["ports"].items():
        for bit in data["bits"]:
            if data["direction"] == "input" or bit not in bits:
                bits[bit] = reverse[port]
    mapped = []
    for cell_name, data in design["cells"].items():
        if data["type"] not in SPARE_KINDS:
            fail(f"ABC used {data['type']}, which is not a spare kind")
        pins = {}
        for pin, connection in data["connections"].items():
            bit = connection[0]
            if isinstance(bit, str):
                pins[pin] = ("constant", bit)
            else:
                pins[pin] = ("net", bits.get(bit, f"patch_{bit}"))
        mapped.append({"type": data["type"], "pins": pins})
    # Outputs that ABC tied straight to an input or a constant
    aliases = {}
    driven_nets = {cell["pins"][pin][1] for cell in mapped for pin in ("X", "Y") if pin in cell["pins"]}
    for port, data in design["ports"].items():
        if data["direction"] != "output":
            continue
        bit = data["bits"][0]
        if reverse[port] not in driven_nets:
            if isinstance(bit, str):
                aliases[reverse[port]] = ("constant", bit)
            elif bits.get(bit) != reverse[port]:
                aliases[reverse[port]] = ("net", bits.get(bit, f"patch_{bit}"))
    for net, alias in aliases.items():
        mapped.append({"type": "alias", "pins": {"A": alias, "X": ("net", net)}})
    counts = defaultdict(int)
    for cell in mapped:
        counts[cell["type"]] += 1
    print("eco_diff: mapped onto " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    return mapped


FUNCTION_CACHE = {}


def function_text(liberty, master, pin):
    if liberty not in FUNCTION_CACHE:
        text = open(liberty).read()
        table = {}
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            table.setdefault(match.group(1), match.end())
        FUNCTION_CACHE[liberty] = (text, table)
    text, table = FUNCTION_CACHE[liberty]
    start = table[master]
    pin_match = re.compile(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{").search(text, start)
    function = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"").search(text, pin_match.end())
    return function.group(1)


def verilog_expression(text, pins):
    python = parse_function(text)
    python = python.replace("(M & ~", "(~")
    python = re.sub(r"\bM\b", "1'b1", python)
    return re.sub(r"v\['(\w+)'\]", lambda match: pins[match.group(1)], python)


def eco_name(net):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]+", "_", net).strip("_")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def place_change(base, new, points, roots, inputs, mapped, register_inputs, added_registers, args):
    """Give each new cell and register a spare, and each input a net."""
    location = lambda name: (base.insts[name]["x"], base.insts[name]["y"])
    net_loads = lambda net: [load for load in base.loads.get(net, [])]

    def net_place(net):
        driver = base.driver.get(net)
        if driver and driver[0] != "port":
            return location(driver[0])
        loads = [location(load[0]) for load in base.loads.get(net, []) if load[0] != "port"]
        return centroid(loads)

    # Leave out spares whose output lies under a held Metal2 wire. The router
    # cannot move that wire, and on run r24's database (trial m3) it shorted
    # to it at eight such outputs.
    covered = read_covered(args.covered)
    free = defaultdict(list)
    left_out = []
    for name, inst in base.insts.items():
        if name.startswith("spare_") and inst["master"] in SPARE_KINDS + [SPARE_FLOP]:
            outputs = [pin for pin, direction in inst["dirs"].items() if direction == "OUTPUT"]
            if outputs:
                continue
            if name in covered:
                left_out.append(name)
                continue
            free[inst["master"]].append(name)
    print(f"eco_diff: {len(left_out)} free spares left out with their output under a held Metal2 wire")
    plan = {"cells": [], "flops": [], "nets": set(), "connect": [], "create": [], "chains": [],
            "points": [], "moves": [], "covered": sorted(left_out)}

    # Spare flops near the registers they continue
    base_registers = defaultdict(list)
    for name, inst in base.insts.items():
        if base.is_state(inst) and not name.startswith("spare_"):
            base_registers[register_key(name)].append(name)
    flop_of = {}
    for register in added_registers:
        stem = register
        anchors = []
        while stem and not anchors:
            stem = stem[:-1]
            if "/" in stem and len(stem) > stem.rfind("/") + 4:
                anchors = [location(names[0]) for key, names in base_registers.items() if key.startswith(stem)]
            else:
                break
        if not anchors:
            fail(f"no register of release 1.2 lies near new register {register}")
        target = centroid(anchors)
        choice = min(free[SPARE_FLOP], key=lambda name: distance(location(name), target))
        free[SPARE_FLOP].remove(choice)
        flop_of[register] = choice
        plan["flops"].append({"register": register, "spare": choice, "anchor": target,
                              "distance": distance(location(choice), target)})
        print(f"eco_diff: register {register} on {choice}, {distance(location(choice), target) / 1000:.1f} um "
              f"from the registers it joins")

    # Where each new net's loads are
    want = defaultdict(list)
    for net, (kind, target) in roots.items():
        if kind == "point":
            want[net] += [location(load[0]) for load in base.loads.get(target, []) if load[0] != "port"]
        else:
            want[net].append(location(flop_of[target]))
    for register, pins in register_inputs.items():
        pass
    known = {}
    for net, (kind, value) in inputs.items():
        if kind == "register":
            known[net] = location(flop_of[value])
    # Spare cells in order from the inputs
    cell_of = {}
    outputs = {}
    for index, cell in enumerate(mapped):
        for pin, (kind, net) in cell["pins"].items():
            if pin in ("X", "Y") and kind == "net":
                outputs[net] = index
    for _ in range(3):
        for index, cell in enumerate(mapped):
            places = []
            for pin, (kind, net) in cell["pins"].items():
                if kind != "net":
                    continue
                if pin in ("X", "Y"):
                    places += want.get(net, [])
                    places += [cell_place for other, cell_place in
                               [(o, cell_of.get(o)) for o in range(len(mapped)) if o != index
                                and any(p[1] == net for q, p in mapped[o]["pins"].items() if q not in ("X", "Y"))]
                               if cell_place]
                elif net in known:
                    places.append(known[net])
                elif net in inputs:
                    places.append(centroid([net_place(n) for n in inputs[net][1]]))
                elif net in outputs and outputs[net] in cell_of:
                    places.append(cell_of[outputs[net]])
            cell_of[index] = centroid(places)
    # Keep each connected group of new gates in as few clusters as it can
    # take. Taken one gate at a time by kind, a cone spread over four
    # clusters and missed setup by 1.687 ns on run r24's database (trial m2).
    group_of = list(range(len(mapped)))

    def root(index):
        while group_of[index] != index:
            group_of[index] = group_of[group_of[index]]
            index = group_of[index]
        return index

    for index, cell in enumerate(mapped):
        for pin, (kind, net) in cell["pins"].items():
            if kind == "net" and pin not in ("X", "Y") and net in outputs:
                group_of[root(index)] = root(outputs[net])
    groups = defaultdict(list)
    for index, cell in enumerate(mapped):
        if cell["type"] != "alias":
            groups[root(index)].append(index)
    clusters = defaultdict(list)
    for kind, names in free.items():
        for name in names:
            clusters[name.rsplit("_", 1)[0]].append(name)
    cluster_place = {key: centroid([location(name) for name in names]) for key, names in clusters.items()}
    spare_of = {}
    for members in sorted(groups.values(), key=len, reverse=True):
        anchor = centroid([cell_of[index] for index in members])
        order = sorted(cluster_place, key=lambda key: distance(cluster_place[key], anchor))
        for index in members:
            cell = mapped[index]
            choice = None
            for key in order:
                for kind, pins in [(cell["type"], None)] + SUBSTITUTES.get(cell["type"], []):
                    names = [name for name in clusters[key] if base.insts[name]["master"] == kind]
                    if names:
                        choice = (names[0], kind, pins)
                        break
                if choice:
                    break
            if choice is None:
                fail(f"no spare {cell['type']} or substitute left")
            name, kind, pins = choice
            clusters[name.rsplit("_", 1)[0]].remove(name)
            free[kind].remove(name)
            if pins:
                cell["pins"] = {new_pin: cell["pins"][old_pin] for new_pin, old_pin in pins.items()}
                cell["type"] = kind
            spare_of[index] = name
            plan["cells"].append({"type": kind, "spare": name, "distance": distance(location(name), cell_of[index])})

    # Pick the release 1.2 net for each input, near the cell that reads it
    load_count = {net: len(loads) for net, loads in base.loads.items()}

    def pick(net, place):
        kind, value = inputs[net]
        if kind == "register":
            return eco_name(flop_of[value] + "_q")
        options = [option for option in value if load_count.get(option, 0) < MAX_FANOUT] or value
        return min(options, key=lambda option: distance(net_place(option) or place, place))

    def resolve(pin_value, place):
        kind, net = pin_value
        if kind == "constant":
            return ("constant", net)
        if net in inputs:
            return ("net", pick(net, place))
        if net in roots and roots[net][0] == "point" and net not in outputs:
            return ("net", eco_name(net))
        return ("net", eco_name(net))

    for index, cell in enumerate(mapped):
        if cell["type"] == "alias":
            continue
        spare = spare_of[index]
        place = location(spare)
        for pin, value in cell["pins"].items():
            kind, net = resolve(value, place)
            if kind == "constant":
                fail(f"constant {net} on {spare}/{pin}")
            plan["connect"].append((spare, pin, net))
            load_count[net] = load_count.get(net, 0) + 1
            plan["nets"].add(net)
    aliases = {}
    for cell in mapped:
        if cell["type"] == "alias":
            kind, source = cell["pins"]["A"]
            aliases[cell["pins"]["X"][1]] = source

    def new_net(net, place):
        if net in aliases:
            source = aliases[net]
            if source in inputs:
                return pick(source, place)
            return eco_name(source)
        if net in inputs:
            return pick(net, place)
        return eco_name(net)

    # Rectification points: move functional loads to the new logic
    for target, net in points:
        driven = new_net(net, net_place(target))
        moved = 0
        for load in base.loads.get(target, []):
            if load[0] == "port" or load[1] in SHIFT_PINS:
                continue
            plan["moves"].append((load[0], load[1], target, driven))
            moved += 1
        plan["points"].append({"net": target, "new": driven, "loads": moved})
        plan["nets"].update([target, driven])

    # New registers: data, clock, reset, scan
    clock_nets = {}
    for name, inst in base.insts.items():
        if base.is_state(inst) and "CLK" in inst["pins"]:
            clock_nets.setdefault(inst["pins"]["CLK"], []).append(name)
    chains = read_chains(args.chains)
    chain_length = {chain: sum(1 for kind, _ in members if kind == "register") for chain, members in chains.items()}
    chain_of = {}
    for chain, members in chains.items():
        for index, (kind, member) in enumerate(members[:-1]):
            chain_of[member] = (chain, members[index + 1][1])
    for register in added_registers:
        spare = flop_of[register]
        place = location(spare)
        new_inst = new.insts[register_inputs[register]["inst"]]
        plan["create"].append(eco_name(spare + "_q"))
        plan["connect"].append((spare, "Q", eco_name(spare + "_q")))
        plan["nets"].add(eco_name(spare + "_q"))
        for pin in ("D", "RESET_B"):
            net = new_net(register_inputs[register][pin], place)
            plan["connect"].append((spare, pin, net))
            load_count[net] = load_count.get(net, 0) + 1
            plan["nets"].add(net)
        # Clock from a leaf that drives registers of the same clock
        clock = new_inst["pins"]["CLK"]
        siblings = [load[0] for load in new.loads[clock] if load[0] != "port"
                    and register_key(load[0]) in base_registers]
        leaves = {}
        for sibling in siblings:
            for name in base_registers[register_key(sibling)]:
                leaf = base.insts[name]["pins"].get("CLK")
                if leaf:
                    leaves.setdefault(leaf, []).append(name)
        # Take the shortest chain among registers on leaves near the flop
        options = []
        for leaf, names in leaves.items():
            if load_count.get(leaf, len(base.loads[leaf])) >= MAX_FANOUT:
                continue
            for name in clock_nets[leaf]:
                if name in chain_of and shift_hop(base, name, chain_of[name][1]):
                    options.append((distance(location(name), place), leaf, name))
        if not options:
            fail(f"no leaf net with room and a chain member for {register}")
        nearest = min(option[0] for option in options)
        options = [option for option in options if option[0] <= nearest + LEAF_REACH]
        # Keep the chains within one new flop of each other where the reach allows
        shortest = min(chain_length[chain_of[option[2]][0]] for option in options)
        balanced = [option for option in options if chain_length[chain_of[option[2]][0]] <= shortest]
        options = balanced or options
        _, leaf, neighbour = min(options, key=lambda option: (chain_length[chain_of[option[2]][0]], option[0]))
        plan["connect"].append((spare, "CLK", leaf))
        plan["nets"].add(leaf)
        load_count[leaf] = load_count.get(leaf, len(base.loads[leaf])) + 1
        chain, following = chain_of[neighbour]
        chain_length[chain] += 1
        next_inst, next_pin = shift_hop(base, neighbour, following)
        neighbour_q = base.insts[neighbour]["pins"]["Q"]
        plan["connect"].append((spare, "SCD", neighbour_q))
        # Take scan_enable from a chain member whose driver has room
        enables = [(distance(location(name), place), base.insts[name]["pins"]["SCE"])
                   for kind, name in chains[chain] if kind == "register" and "SCE" in base.insts[name]["pins"]
                   and load_count.get(base.insts[name]["pins"]["SCE"], 0) < MAX_FANOUT]
        if not enables:
            fail(f"no scan_enable net with room in chain {chain}")
        enable = min(enables)[1]
        load_count[enable] = load_count.get(enable, 0) + 1
        plan["connect"].append((spare, "SCE", enable))
        plan["moves"].append((next_inst, next_pin, neighbour_q, eco_name(spare + "_q")))
        plan["nets"].update([neighbour_q, enable])
        plan["chains"].append({"register": register, "spare": spare, "after": neighbour, "chain": chain,
                               "before": following, "leaf": leaf})
        print(f"eco_diff: {register} clocked from {leaf}, in chain {chain} after {neighbour}")
    plan["chain_length"] = chain_length
    plan["chain_start"] = {chain: sum(1 for kind, _ in members if kind == "register")
                           for chain, members in chains.items()}
    insert_repeaters(base, plan, free, location)
    for net in list(plan["nets"]):
        if net.startswith("eco_") and net not in plan["create"]:
            plan["create"].append(net)
    plan["create"] = sorted(set(plan["create"]))
    return plan


def insert_repeaters(base, plan, free, location):
    """Give a long changed data net a spare buf_2 beside its driver.

    Every spare gate is a 1x drive, and in trial m5 (run r28's database) the
    worst path crossed three inter-cluster wires: a spare a21oi drove 168 fF
    in 1.714 ns and left a 2.14 ns slew to the release 1.2 inverter behind
    it. A changed net whose farthest load lies more than REPEAT_REACH from
    its driver takes the nearest free spare buf_2 within BUFFER_REACH of the
    driver and within a quarter of that distance, and the buffer takes over
    every load beyond LOCAL_REACH. Clock,
    reset and scan enable nets are left alone, and so are scan data pins,
    which stay on the driver's net.
    """
    driver = {}
    loads = defaultdict(set)
    touched = sorted(plan["nets"])
    for net in touched:
        if net in base.driver:
            driver[net] = base.driver[net]
        loads[net].update(base.loads.get(net, []))
    added = defaultdict(set)
    for inst, pin, old, net in plan["moves"]:
        loads[old].discard((inst, pin))
        loads[net].add((inst, pin))
        added[net].add((inst, pin))
    for inst, pin, net in plan["connect"]:
        if pin in ("X", "Y", "Q"):
            driver[net] = (inst, pin)
        else:
            loads[net].add((inst, pin))
            added[net].add((inst, pin))
    plan["repeaters"] = []
    plan["unrepeated"] = []
    for net in touched:
        source = driver.get(net)
        if source is None or source[0] == "port":
            continue
        pins = loads[net]
        if not pins or any(pin in ("CLK", "RESET_B", "SCE") or inst == "port" for inst, pin in pins):
            continue
        place = location(source[0])
        reach = max(distance(location(inst), place) for inst, pin in pins)
        if reach <= REPEAT_REACH:
            continue
        far = sorted((inst, pin) for inst, pin in pins
                     if pin not in SHIFT_PINS and distance(location(inst), place) > LOCAL_REACH)
        # A release 1.2 driver keeps its own loads, so its paths keep their timing
        if not source[0].startswith("spare_"):
            far = [load for load in far if load in added[net]]
        options = [name for name in free["sg13g2_buf_2"]
                   if distance(location(name), place) <= min(BUFFER_REACH, reach / 4)]
        if not far or not options:
            plan["unrepeated"].append({"net": net, "driver": source[0], "reach": reach})
            continue
        buffer = min(options, key=lambda name: (distance(location(name), place), name))
        free["sg13g2_buf_2"].remove(buffer)
        repeated = eco_name(buffer + "_x")
        plan["connect"].append((buffer, "A", net))
        plan["connect"].append((buffer, "X", repeated))
        plan["nets"].add(repeated)
        for inst, pin in far:
            for index, (other, other_pin, other_net) in enumerate(plan["connect"]):
                if other == inst and other_pin == pin and other_net == net:
                    plan["connect"][index] = (inst, pin, repeated)
                    break
            else:
                for index, (other, other_pin, old, other_net) in enumerate(plan["moves"]):
                    if other == inst and other_pin == pin and other_net == net:
                        plan["moves"][index] = (inst, pin, old, repeated)
                        break
                else:
                    plan["moves"].append((inst, pin, net, repeated))
        plan["repeaters"].append({"net": net, "driver": source[0], "buffer": buffer, "reach": reach,
                                  "offset": distance(location(buffer), place), "loads": len(far)})
        print(f"eco_diff: repeater {buffer} on {net} ({source[0]}), {distance(location(buffer), place) / 1000:.1f} um "
              f"from the driver, {len(far)} loads up to {reach / 1000:.1f} um")
    for entry in plan["unrepeated"]:
        print(f"eco_diff: no free buf_2 within {BUFFER_REACH / 1000:.0f} um of {entry['driver']} for {entry['net']} "
              f"({entry['reach'] / 1000:.1f} um)")


def read_covered(path):
    """Spare instances with an output under another net's Metal2."""
    names = set()
    counted = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "covered" and len(fields) == 4:
            names.add(fields[1])
        elif fields[0] == "count":
            counted = True
        else:
            fail(f"unparsed line in {path}: {line.strip()}")
    if not counted:
        fail(f"{path} has no count line, so the scan did not finish")
    return names


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "cell":
            chains[fields[1]].append((int(fields[2]), fields[3], fields[5]))
    if not chains:
        fail(f"no chains in {path}")
    return {chain: [(kind, name) for _, kind, name in sorted(members)] for chain, members in chains.items()}


def shift_hop(netlist, name, following):
    """The load on name's Q from which the shift path leads to the next cell."""
    net = netlist.insts[name]["pins"].get("Q")
    target_pins = ("SCD", "D")
    for load in netlist.loads.get(net, []):
        if load[0] == "port":
            continue
        stack = [load]
        for _ in range(8):
            if not stack:
                break
            inst_name, pin = stack.pop()
            if inst_name == following and pin in target_pins:
                return load
            inst = netlist.insts[inst_name]
            functions = netlist.cells.get(inst["master"], {}).get("functions", {})
            if len(functions) == 1 and "X" in functions and len([p for p, d in inst["dirs"].items()
                                                                if d != "OUTPUT"]) == 1:
                out = inst["pins"].get("X")
                stack += [next_load for next_load in netlist.loads.get(out, []) if next_load[0] != "port"]
    return None


def write_edits(plan, path):
    with open(path, "w") as stream:
        stream.write("# Generated by scripts/eco_diff.py: odb edits of the metal-only change\n")
        stream.write("set block [ord::get_db_block]\n")
        for net in plan["create"]:
            stream.write(f"eco_create_net $block {{{net}}}\n")
        for inst, pin, old, net in plan["moves"]:
            stream.write(f"eco_move_pin $block {{{inst}}} {pin} {{{old}}} {{{net}}}\n")
        for inst, pin, net in plan["connect"]:
            stream.write(f"eco_connect $block {{{inst}}} {pin} {{{net}}}\n")


def write_report(plan, changed, points, added_registers, path):
    with open(path, "w") as stream:
        stream.write("Metal-only change\n\n")
        stream.write(f"Endpoints that differ: {len(changed)}\n")
        for key in changed:
            stream.write(f"  {key}\n")
        stream.write(f"\nNew registers: {len(added_registers)}\n")
        for flop in plan["flops"]:
            stream.write(f"  {flop['register']} on {flop['spare']} ({flop['distance'] / 1000:.1f} um from its anchor)\n")
        stream.write(f"\nRectification points: {len(plan['points'])}\n")
        for point in plan["points"]:
            stream.write(f"  {point['net']}: {point['loads']} loads moved to {point['new']}\n")
        stream.write(f"\nFree spares left out, output under a held Metal2 wire: {len(plan['covered'])}\n")
        stream.write(f"\nSpare gates used: {len(plan['cells'])}\n")
        for cell in plan["cells"]:
            stream.write(f"  {cell['spare']} ({cell['type']}, {cell['distance'] / 1000:.1f} um from its ideal place)\n")
        stream.write(f"\nRepeaters (spare buf_2 beside the driver of a long changed net): {len(plan['repeaters'])}\n")
        for entry in plan["repeaters"]:
            stream.write(f"  {entry['buffer']} on {entry['net']} from {entry['driver']}: {entry['offset'] / 1000:.1f} um "
                         f"from the driver, {entry['loads']} loads, farthest {entry['reach'] / 1000:.1f} um\n")
        for entry in plan["unrepeated"]:
            stream.write(f"  none free near {entry['driver']} for {entry['net']} (farthest load "
                         f"{entry['reach'] / 1000:.1f} um)\n")
        stream.write("\nScan chains\n")
        for entry in plan["chains"]:
            stream.write(f"  {entry['spare']} for {entry['register']}: chain {entry['chain']} after {entry['after']}, "
                         f"clock {entry['leaf']}\n")
        lengths = plan["chain_length"]
        stream.write("  lengths: " + ", ".join(f"{chain} {plan['chain_start'][chain]} -> {length}"
                                              for chain, length in sorted(lengths.items())) + "\n")
        stream.write(f"\nNets changed: {len(plan['nets'])}\n")
        for net in sorted(plan["nets"]):
            stream.write(f"  {net}\n")


def update_chains(source, target, plan):
    """Insert each new flop after its neighbour in the chain listing."""
    lines = open(source).read().splitlines()
    after = {entry["after"]: entry for entry in plan["chains"]}
    cells = defaultdict(list)
    header = []
    chain_lines = {}
    group_lines = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "cell":
            cells[fields[1]].append(fields)
        elif fields and fields[0] == "chain":
            chain_lines[fields[1]] = fields
            header.append(("chain", fields[1]))
        elif fields and fields[0] == "group":
            group_lines[fields[1]] = fields
            header.append(("group", fields[1]))
        else:
            header.append(("text", line))
    found = set()
    added = defaultdict(int)
    for chain, entries in cells.items():
        result = []
        for fields in entries:
            result.append(fields)
            if fields[5] in after:
                entry = after[fields[5]]
                result.append(["cell", chain, "0", "register", fields[4], entry["spare"]])
                found.add(fields[5])
                added[chain] += 1
        for position, fields in enumerate(result):
            fields[2] = str(position)
        cells[chain] = result
    if found != set(after):
        fail(f"chain listing has no {sorted(set(after) - found)}")
    for chain, count in added.items():
        fields = chain_lines[chain]
        index = fields.index("registers") + 1
        fields[index] = str(int(fields[index]) + count)
        group = fields[fields.index("group") + 1]
        group_fields = group_lines[group]
        index = group_fields.index("registers") + 1
        group_fields[index] = str(int(group_fields[index]) + count)
    with open(target, "w") as stream:
        for kind, value in header:
            if kind == "text":
                stream.write(value + "\n")
            elif kind == "group":
                stream.write(" ".join(group_lines[value]) + "\n")
            else:
                stream.write(" ".join(chain_lines[value]) + "\n")
        for chain in sorted(cells, key=int):
            for fields in cells[chain]:
                stream.write(" ".join(fields) + "\n")


if __name__ == "__main__":
    main()
