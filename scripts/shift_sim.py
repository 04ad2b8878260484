#!/usr/bin/env python3
# Scan shift simulation with delays

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/fac_slice/base")
TEMPLATES = os.path.join(ROOT, "scripts/shift_sim")
EXPORT_SCRIPT = os.path.join(ROOT, "scripts/shift_sim_export.tcl")
CASES = os.path.join(ROOT, "tests/cases")
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PREFIX = "shift_cell_"
BLOCK_SIZE = 256
# SDF field and Icarus delay selection of each corner: the late values at
# the slow corner, the early ones at the fast corner
FIELDS = {"slow": (2, "-Tmax"), "fast": (0, "-Tmin")}
SELECT_LATCHES = ("u_clock_ctrl/u_select_latch1", "u_clock_ctrl/u_select_latch3")
ERROR_KINDS = [
    "extra clock edge", "missing clock edge", "clock edge outside its group window",
    "Q change outside its group window", "Q change without a clock edge",
    "setup or hold", "pulse width", "data and clock in another order than with wire delays",
    "register differs from the loaded pattern",
    "unknown register value", "scan_out differs", "scan_out changes before the next edge",
    "group root edge count", "group 3 edges incomplete at a scan_enable change", "memory clock edge",
    "unknown clock value",
    "SCE at the clock edge differs from the mode of the cycle",
]


class Failure(Exception):
    pass


def log(message):
    print(f"shift_sim: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# Cell models

def read_outputs(path):
    """Output pins of every module of the kit's cell models."""
    outputs = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"^\s*output\s+([\w\s,]+);", line)
            if match and module:
                outputs[module] |= {name.strip() for name in match.group(1).split(",") if name.strip()}
    return outputs


# Netlist

def scan_expression(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            if depth == 0 and char == ")":
                return text[start:index].strip(), index + 1
            depth -= 1
        index += 1
    raise Failure(f"netlist: unterminated connection in {text[:80]!r}")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.head = []
        self.instances = []
        self.by_name = {}
        self.assigns = []
        self.ports = {}
        self.read()

    def read(self):
        header = re.compile(r"^ (\w+) (\\\S+ |\w+ )\s*\((.*)$")
        declaration = re.compile(r"^ (input|output|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+ |\w+)\s*;$")
        with open(self.path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            number = index + 1
            index += 1
            match = declaration.match(line)
            if match:
                if match.group(1) != "wire":
                    self.ports[match.group(3).strip()] = (match.group(1), match.group(2))
                if not self.instances:
                    self.head.append(line)
                continue
            match = header.match(line)
            if not match:
                stripped = line.strip()
                if not self.instances and (stripped == "" or stripped.startswith("module") or
                                           re.match(r"^[\\\w\[\]$.:/]+[,)]\s*;?$", stripped)):
                    self.head.append(line)
                    continue
                if stripped.startswith("assign "):
                    self.assigns.append(stripped)
                    continue
                if stripped in ("", "endmodule"):
                    continue
                raise Failure(f"netlist {self.path}:{number}: unparsed line {stripped[:80]!r}")
            cell = match.group(1)
            raw = match.group(2).strip()
            name = raw[1:] if raw.startswith("\\") else raw
            body = match.group(3)
            while not body.rstrip().endswith(");"):
                if index >= len(lines):
                    raise Failure(f"netlist {self.path}:{number}: unterminated instance {name}")
                body += " " + lines[index].strip()
                index += 1
            pins = {}
            text = body.rstrip()[:-2]
            position = 0
            while True:
                found = text.find(".", position)
                if found < 0:
                    break
                opening = text.find("(", found)
                pin = text[found + 1:opening].strip()
                if not re.fullmatch(r"\w+", pin):
                    raise Failure(f"netlist {self.path}:{number}: unparsed pin of {name}")
                pins[pin], position = scan_expression(text, opening + 1)
            if name in self.by_name:
                raise Failure(f"netlist {self.path}: instance {name} appears twice")
            instance = {"cell": cell, "name": name, "pins": pins, "path": None}
            self.instances.append(instance)
            self.by_name[name] = instance
        if not any(line.startswith("module fac_slice") for line in self.head):
            raise Failure(f"netlist {self.path}: no module fac_slice")
        if any(PREFIX in line for line in lines):
            raise Failure(f"netlist {self.path}: names starting {PREFIX} exist already")

    def bypass(self, name):
        """Remove a latch and join the nets of its D and Q."""
        instance = self.by_name.pop(name, None)
        if instance is None:
            raise Failure(f"case: no instance {name} in the netlist")
        self.instances.remove(instance)
        self.assigns.append(f"assign {instance['pins']['Q']} = {instance['pins']['D']} ;")

    def drivers(self, outputs):
        table = {}
        for instance in self.instances:
            for pin in outputs.get(instance["cell"], ()):
                if pin in instance["pins"]:
                    table[instance["pins"][pin]] = (instance, pin)
        return table

    def write(self, path, outputs, late=None):
        """Write the netlist with short instance names, the standard cells
        split into blocks so that the SDF reader finds each one quickly.
        late maps an instance to the transport delays put ahead of its input
        pins (see data_delays)."""
        late = late or {}
        cells = [instance for instance in self.instances if instance["cell"] != MACRO]
        macros = [instance for instance in self.instances if instance["cell"] == MACRO]
        blocks = [cells[start:start + BLOCK_SIZE] for start in range(0, len(cells), BLOCK_SIZE)]
        text = []
        for number, members in enumerate(blocks):
            ports = {}
            driven = set()
            for instance in members:
                for pin, expression in instance["pins"].items():
                    if expression == "":
                        continue
                    if not re.fullmatch(r"\\\S+|[\w$]+(\[\d+\])?|\d+'b[01]", expression):
                        raise Failure(f"netlist: connection {expression} of {instance['name']} is not a single bit")
                    ports.setdefault(expression, f"n{len(ports)}")
                    if pin in outputs.get(instance["cell"], ()):
                        driven.add(expression)
            module = [f"module shift_block{number} ({', '.join(ports.values())});"]
            for expression, local in ports.items():
                module.append(f"  {'output' if expression in driven else 'input'} {local};")
            for index, instance in enumerate(members):
                alias = f"{PREFIX}{index}"
                instance["path"] = f"block{number}/{alias}"
                instance["scope"] = f"block{number}.{alias}"
                pins = {pin: ports[expression] if expression else "" for pin, expression in instance["pins"].items()}
                for pin, delay in sorted(late.get(instance["name"], {}).items()):
                    if pins.get(pin):
                        wire = f"{alias}_{pin}_late"
                        module.append(f"  wire {wire};")
                        module.append(f"  shift_late #({delay:.4f}) {alias}_{pin}_delay (.a({pins[pin]}), .y({wire}));")
                        pins[pin] = wire
                # Icarus Verilog cannot annotate the module path of an input
                # that shares its net with another input of the same cell
                # ("Unable to match ModPath B -> Y"; run r29, release 1.3,
                # where spare NOR2s stand in as inverters with joined inputs),
                # so each repeated input gets a wire of its own, joined to the
                # net by a zero-delay assign.
                seen = set()
                for pin in list(pins):
                    local = pins[pin]
                    if not local or pin in outputs.get(instance["cell"], ()):
                        continue
                    if local in seen:
                        wire = f"{alias}_{pin}_joined"
                        module.append(f"  wire {wire};")
                        module.append(f"  assign {wire} = {local};")
                        pins[pin] = wire
                    seen.add(local)
                connections = ", ".join(f".{pin}({local})" for pin, local in pins.items())
                module.append(f"  {instance['cell']} {alias} ({connections});")
            module.append("endmodule\n")
            text.append("\n".join(module))
            connections = ", ".join(f".{local}({expression} )" for expression, local in ports.items())
            instance_line = f" shift_block{number} block{number} ({connections});"
            blocks[number] = instance_line
        body = [line for line in self.head]
        body.extend(blocks)
        for index, instance in enumerate(macros):
            alias = f"{PREFIX}macro{index}"
            instance["path"] = alias
            instance["scope"] = alias
            connections = ",\n    ".join(f".{pin}({expression} )" for pin, expression in instance["pins"].items())
            body.append(f" {MACRO} {alias} ({connections});")
        body.extend(" " + line for line in self.assigns)
        body.append("endmodule\n")
        with open(path, "w") as handle:
            handle.write("\n".join(text))
            handle.write("\n".join(body))
        return len(blocks)


# SDF

TRIPLE = r"\((?:[-\d.]*(?::[-\d.]*:[-\d.]*)?)\)"


def parse_triple(text):
    body = text.strip()[1:-1]
    if body == "":
        return None
    values = [float(value) if value != "" else None for value in body.split(":")]
    if len(values) == 1:
        values = values * 3
    if len(values) != 3 or None in values:
        raise Failure(f"sdf: unparsed value {text}")
    return values


def format_triple(values):
    if values is None:
        return "()"
    return "(" + ":".join(f"{value:.4f}" for value in values) + ")"


def split_pin(path):
    index = len(path) - 1
    while index >= 0:
        if path[index] == "/" and path[index - 1] != "\\":
            return unescape(path[:index]), unescape(path[index + 1:])
        index -= 1
    return "", unescape(path)


def merge_delays(first, second):
    """Widest of two delay pairs: smallest minimum, largest typical and maximum."""
    merged = []
    for one, two in zip(first, second):
        if one is None or two is None:
            merged.append(one if two is None else two)
        else:
            merged.append([min(one[0], two[0]), max(one[1], two[1]), max(one[2], two[2])])
    return tuple(merged)


class Sdf:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.cells = {}
        self.wires = {}
        self.port_wires = {}
        self.checks = {}
        self.macro_checks = 0
        self.conditional_only = 0
        self.read()

    def read(self):
        iopath = re.compile(rf"^\(IOPATH (\S+) (\S+) ({TRIPLE})(?: ({TRIPLE}))?\)$")
        interconnect = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) ({TRIPLE})(?: ({TRIPLE}))?\)$")
        # An edge is left out where both edges share one value
        port = r"(?:\((posedge|negedge) (\S+)\)|([^\s()]+))"
        check = re.compile(rf"^\((SETUP|HOLD|RECOVERY|REMOVAL) {port} {port} ({TRIPLE})\)$")
        width = re.compile(rf"^\(WIDTH {port} ({TRIPLE})\)$")
        header = re.compile(r"^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|"
                            r"TEMPERATURE|TIMESCALE)\b")
        cell = None
        condition = None
        section = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                where = f"sdf {self.path}:{number}"
                if cell is None:
                    if line == "(CELL":
                        cell = {"type": None, "instance": None, "iopaths": {}, "conditional": {}}
                    elif line == ")":
                        continue
                    elif header.match(line):
                        if line.startswith("(DIVIDER") and line != "(DIVIDER /)":
                            raise Failure(f"{where}: the divider must be /")
                        if line.startswith("(TIMESCALE") and line != "(TIMESCALE 1ns)":
                            raise Failure(f"{where}: the timescale must be 1ns")
                        self.header.append(line)
                    else:
                        raise Failure(f"{where}: unparsed line {line[:80]!r}")
                    continue
                match = re.match(r'^\(CELLTYPE "(\S+)"\)$', line)
                if match:
                    cell["type"] = match.group(1)
                    continue
                match = re.match(r"^\(INSTANCE ?(\S*)\)$", line)
                if match:
                    cell["instance"] = unescape(match.group(1))
                    continue
                if line in ("(DELAY", "(ABSOLUTE", "(TIMINGCHECK"):
                    section = line[1:]
                    continue
                if line == ")":
                    if section is not None:
                        section = "DELAY" if section == "ABSOLUTE" else None
                        continue
                    self.close(cell, where)
                    cell = None
                    continue
                if section == "ABSOLUTE":
                    match = re.match(r"^\(COND (.+)$", line)
                    if match and condition is None:
                        condition = match.group(1)
                        continue
                    text = line
                    if condition is not None:
                        if not text.endswith("))"):
                            raise Failure(f"{where}: unparsed conditional path {line[:80]!r}")
                        text = text[:-1]
                    match = iopath.match(text)
                    if match:
                        rise = parse_triple(match.group(3))
                        fall = parse_triple(match.group(4)) if match.group(4) else rise
                        key = (unescape(match.group(1)), unescape(match.group(2)))
                        table = cell["iopaths"] if condition is None else cell["conditional"]
                        table[key] = merge_delays(table[key], (rise, fall)) if key in table else (rise, fall)
                        condition = None
                        continue
                    match = interconnect.match(line)
                    if match and condition is None:
                        rise = parse_triple(match.group(3))
                        fall = parse_triple(match.group(4)) if match.group(4) else rise
                        source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                        if sink[0] == "":
                            self.port_wires[sink[1]] = (rise, fall)
                        else:
                            self.wires[sink] = (rise, fall)
                        continue
                elif section == "TIMINGCHECK":
                    match = check.match(line)
                    if match:
                        kind, data_edge, data_pin, data_any, reference_edge, reference_pin, reference_any, value = \
                            match.groups()
                        for edge in [data_edge] if data_edge else ["posedge", "negedge"]:
                            for reference in [reference_edge] if reference_edge else ["posedge", "negedge"]:
                                self.checks.setdefault(cell["instance"], []).append(
                                    (kind, edge, unescape(data_pin or data_any), reference,
                                     unescape(reference_pin or reference_any), parse_triple(value)))
                        continue
                    match = width.match(line)
                    if match:
                        edge, pin, pin_any, value = match.groups()
                        for one in [edge] if edge else ["posedge", "negedge"]:
                            self.checks.setdefault(cell["instance"], []).append(
                                ("WIDTH", one, unescape(pin or pin_any), None, None, parse_triple(value)))
                        continue
                    if cell["type"] == MACRO:
                        self.macro_checks += 1
                        continue
                raise Failure(f"{where}: unparsed line {line[:80]!r}")
        if cell is not None:
            raise Failure(f"sdf {self.path}: unterminated cell")

    def close(self, cell, where):
        if cell["type"] is None or cell["instance"] is None:
            raise Failure(f"{where}: cell without a type or an instance")
        # Icarus ignores COND, so a path given only under conditions takes
        # the widest of them
        for key, delays in cell["conditional"].items():
            if key not in cell["iopaths"]:
                cell["iopaths"][key] = delays
                self.conditional_only += 1
        if cell["instance"]:
            self.cells[cell["instance"]] = cell


def fold_value(wire):
    """One wire delay for both transitions, the smaller early and the larger late."""
    rise, fall = wire
    return [min(rise[0], fall[0]), max(rise[1], fall[1]), max(rise[2], fall[2])]


def write_sdf(sdf, netlist, path):
    """Write the SDF for the blocked netlist. Every path is unconditional,
    the wire delay into each input is added to the paths from that input,
    and the timing checks are left to the testbench."""
    folded = 0
    open_paths = 0
    unpathed = {}
    absent = []
    with open(path, "w") as handle:
        handle.write("(DELAYFILE\n")
        for line in sdf.header[1:]:
            handle.write(f" {line}\n")
        for name, cell in sdf.cells.items():
            instance = netlist.by_name.get(name)
            if instance is None:
                absent.append(name)
                continue
            if cell["type"] == MACRO:
                continue
            if instance["cell"] != cell["type"]:
                raise Failure(f"sdf: {name} is {cell['type']} in the SDF and {instance['cell']} in the netlist")
            # Leave out paths to open outputs (the spare cells'), which
            # the simulator cannot annotate and which drive nothing
            iopaths = {key: value for key, value in cell["iopaths"].items() if instance["pins"].get(key[1])}
            open_paths += len(cell["iopaths"]) - len(iopaths)
            if not iopaths:
                continue
            handle.write(f' (CELL\n  (CELLTYPE "{cell["type"]}")\n  (INSTANCE {instance["path"]})\n'
                         f'  (DELAY\n   (ABSOLUTE\n')
            for (source, sink), (rise, fall) in iopaths.items():
                wire = sdf.wires.get((name, source))
                if wire is not None:
                    extra = fold_value(wire)
                    rise = None if rise is None else [a + b for a, b in zip(rise, extra)]
                    fall = None if fall is None else [a + b for a, b in zip(fall, extra)]
                    folded += 1
                handle.write(f"    (IOPATH {source} {sink} {format_triple(rise)} {format_triple(fall)})\n")
            handle.write("   )\n  )\n )\n")
        handle.write(")\n")
    for (name, pin), wire in sdf.wires.items():
        cell = sdf.cells.get(name)
        if cell is None or not any(source == pin for source, _ in cell["iopaths"]):
            kind = netlist.by_name[name]["cell"] if name in netlist.by_name else "removed"
            unpathed[kind] = unpathed.get(kind, 0) + 1
    log(f"SDF: {open_paths} paths to open outputs left out")
    return folded, unpathed, absent


def data_delays(netlist, sdf, chains, field):
    """Transport delays ahead of the D, SCD and SCE pins of each scan flop.
    The SDF writer adds a flop's clock wire delay to its CLK to Q path, so
    the model samples at the clock edge without it, and the data pins have
    no path to carry their own wire delay. Delaying each data pin by its
    wire delay less the clock's restores the order of data and clock that
    the wire delays give. Where the clock wire is the longer, the pin is
    left undelayed, and the bench's order check (kind 7) still reports any
    case in which the simulation then samples otherwise."""
    late = {}
    for number in range(16):
        for kind, group, name in chains[number]["cells"]:
            if kind != "register" or name not in netlist.by_name:
                continue
            clock = sdf.wires.get((name, "CLK"))
            clock_delay = fold_value(clock)[field] if clock else 0.0
            for pin in ("D", "SCD", "SCE"):
                wire = sdf.wires.get((name, pin))
                delay = (fold_value(wire)[field] if wire else 0.0) - clock_delay
                if delay >= 0.0005:
                    late.setdefault(name, {})[pin] = round(delay, 4)
    return late


# Chain description

def read_chains(path, edits=()):
    with open(path) as handle:
        lines = handle.read().split("\n")
    groups = {}
    chains = {}
    cells = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"chains {path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group":
            end = words.index("memories") if "memories" in words else len(words)
            fields = dict(zip(words[2:end:2], words[3:end:2]))
            try:
                groups[int(words[1])] = {"root": unescape(fields["root"]), "edge": fields["shift_edge"],
                                         "registers": int(fields["registers"])}
            except (KeyError, ValueError):
                raise Failure(f"{where}: unparsed group line")
        elif words[0] == "chain" and len(words) == 14:
            fields = dict(zip(words[2::2], words[3::2]))
            try:
                chains[int(words[1])] = {"group": int(fields["group"]), "edge": fields["edge"],
                                         "registers": int(fields["registers"]), "lockups": int(fields["lockups"]),
                                         "scan_in": fields["scan_in"], "scan_out": fields["scan_out"]}
            except (KeyError, ValueError):
                raise Failure(f"{where}: unparsed chain line")
        elif words[0] == "cell" and len(words) == 6 and words[3] in ("register", "lockup"):
            try:
                key = (int(words[1]), int(words[2]))
                cells[key] = [words[3], int(words[4]), unescape(words[5])]
            except ValueError:
                raise Failure(f"{where}: unparsed cell line")
        else:
            raise Failure(f"{where}: unparsed line {line[:80]!r}")

    # Apply the edits of a bad case
    for edit in edits:
        if edit[0] == "swap":
            chain, first, second = (int(word) for word in edit[1:])
            cells[(chain, first)], cells[(chain, second)] = cells[(chain, second)], cells[(chain, first)]
        elif edit[0] == "group":
            chain, position, group = (int(word) for word in edit[1:])
            old = cells[(chain, position)][1]
            cells[(chain, position)][1] = group
            groups[old]["registers"] -= 1
            groups[group]["registers"] += 1

    # Check that the description holds together
    if sorted(groups) != [0, 1, 2, 3] or sorted(chains) != list(range(16)):
        raise Failure(f"chains {path}: expected groups 0 to 3 and chains 0 to 15")
    seen = set()
    for number, chain in chains.items():
        members = []
        position = 0
        while (number, position) in cells:
            members.append(cells[(number, position)])
            position += 1
        registers = [cell for cell in members if cell[0] == "register"]
        if len(registers) != chain["registers"] or len(members) - len(registers) != chain["lockups"]:
            raise Failure(f"chains {path}: chain {number} lists {len(registers)} registers and "
                          f"{len(members) - len(registers)} lockups, its header {chain['registers']} and {chain['lockups']}")
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            raise Failure(f"chains {path}: chain {number} has ports {chain['scan_in']} and {chain['scan_out']}")
        end_group = 0 if chain["edge"] == "rise" else 2 if chain["edge"] == "fall" else None
        if end_group is None or registers[0][1] != end_group or registers[-1][1] != end_group:
            raise Failure(f"chains {path}: chain {number} ({chain['edge']}) must start and end in group "
                          f"{end_group}, not {registers[0][1]} and {registers[-1][1]}")
        for cell in members:
            if cell[2] in seen:
                raise Failure(f"chains {path}: {cell[2]} appears twice")
            seen.add(cell[2])
        chain["cells"] = members
    if len(seen) != len(cells):
        raise Failure(f"chains {path}: cell positions are not consecutive")
    for group, entry in groups.items():
        count = sum(1 for cell in cells.values() if cell[0] == "register" and cell[1] == group)
        if count != entry["registers"]:
            raise Failure(f"chains {path}: group {group} holds {count} registers, its header {entry['registers']}")
    return groups, chains


# Clock paths, for the check that the SDF delays reach the simulation

def trace_source(netlist, drivers, expression, limit=64):
    """Follow a net back through buffers and inverters to a port or another cell."""
    inverted = False
    for _ in range(limit):
        if expression not in drivers:
            return expression, None, inverted
        instance, pin = drivers[expression]
        cell = instance["cell"]
        if re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", cell):
            expression = instance["pins"]["A"]
        elif re.match(r"sg13g2_inv_\d+$", cell):
            expression = instance["pins"]["A"]
            inverted = not inverted
        else:
            return expression, instance, inverted
    raise Failure(f"clock path: no source within {limit} cells")


def clock_path(netlist, drivers, root, mode):
    """Cells and input pins from scan_clk to a group root, choosing each
    clock mux input from its select."""
    hops = []
    instance = netlist.by_name.get(root)
    if instance is None:
        raise Failure(f"clock path: no root {root}")
    pin_out = "X"
    for _ in range(200):
        cell = instance["cell"]
        if re.match(r"sg13g2_mux2_\d+$", cell):
            source, driver, inverted = trace_source(netlist, drivers, instance["pins"]["S"])
            if driver is None and source == "test_mode":
                value = 1
            elif driver is not None and driver["name"] in SELECT_LATCHES:
                value = 1 if mode == "shift" else 0
            else:
                raise Failure(f"clock path: select of {instance['name']} comes from {source}")
            pin_in = "A1" if value ^ inverted else "A0"
        elif re.match(r"sg13g2_(buf|inv|dlygate\w*)_\d+$", cell):
            pin_in = "A"
        else:
            raise Failure(f"clock path: {instance['name']} ({cell}) on the way to {root}")
        hops.append((instance, pin_in, pin_out, cell.startswith("sg13g2_inv")))
        expression = instance["pins"][pin_in]
        if expression == "scan_clk":
            return list(reversed(hops))
        if expression not in drivers:
            raise Failure(f"clock path: {expression} before {instance['name']} has no driver")
        instance, pin_out = drivers[expression]
    raise Failure(f"clock path: {root} is more than 200 cells from scan_clk")


def path_delay(sdf, hops, field, rising):
    """Delay of a path from an edge at scan_clk, as the folded SDF gives it,
    and the edge that reaches the end."""
    total = 0.0
    for instance, pin_in, pin_out, inverting in hops:
        cell = sdf.cells.get(instance["name"])
        if cell is None or (pin_in, pin_out) not in cell["iopaths"]:
            raise Failure(f"clock path: no SDF path {pin_in} to {pin_out} of {instance['name']}")
        rising_out = rising != inverting
        rise, fall = cell["iopaths"][(pin_in, pin_out)]
        delay = rise if rising_out else fall
        if delay is None:
            raise Failure(f"clock path: no {'rise' if rising_out else 'fall'} delay {pin_in} to {pin_out} "
                          f"of {instance['name']}")
        total += delay[field]
        wire = sdf.wires.get((instance["name"], pin_in))
        if wire is not None:
            total += fold_value(wire)[field]
        rising = rising_out
    return total, rising


# Testbench

def check_values(sdf, name, reference, pins, field):
    """Setup, hold and wire delays of data pins against a reference edge. The
    limits take the widest value of the SDF triple."""
    values = []
    missing = 0
    checks = sdf.checks.get(name, [])
    for pin in pins:
        for kind in ("SETUP", "HOLD"):
            for edge in ("posedge", "negedge"):
                found = [max(entry[5]) for entry in checks
                         if entry[0] == kind and entry[1] == edge and entry[2] == pin and entry[4] == reference[1]
                         and entry[3] == reference[0]]
                if not found:
                    missing += 1
                values.append(max(found) if found else 0.0)
        wire = sdf.wires.get((name, pin))
        values.extend([wire[0][field], wire[1][field]] if wire else [0.0, 0.0])
    return values, missing


def width_value(sdf, name, edge, pin, field):
    found = [max(entry[5]) for entry in sdf.checks.get(name, []) if entry[0] == "WIDTH" and entry[1] == edge
             and entry[2] == pin]
    return (max(found), 0) if found else (0.0, 1)


def real_list(values):
    return ", ".join(f"{value:.4f}" for value in values)


def write_design(path, netlist, sdf, groups, chains, field, sdf_path, args, late):
    lines = []
    missing = 0
    absent = []

    # Ports of the design under test
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in ("clk", "rst_n", "scan_clk", "test_mode", "scan_enable", "bist_mode", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            bits = 1 if not width else int(re.match(r"\[(\d+):(\d+)\]", width.strip()).group(1)) + 1
            connections.append(f".{port}({bits}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  fac_slice dut ({', '.join(connections)});")
    lines.append(f'  initial $sdf_annotate({verilog_string(sdf_path)}, dut);')

    # Chain tables
    lengths = [chains[number]["registers"] for number in range(16)]
    falling = sum(1 << number for number in range(16) if chains[number]["edge"] == "fall")
    out_wires = []
    for number in range(16):
        wire = sdf.port_wires.get(f"scan_out[{number}]")
        out_wires.append(fold_value(wire)[field] if wire else 0.0)
    parameters = [f"  localparam integer MAX_LENGTH = {max(lengths)};",
                  f"  localparam integer SEED = {args.seed};",
                  f"  localparam integer VARIANTS = {args.variants};",
                  f"  localparam real ENABLE_OPEN = {args.window[0]:.3f};",
                  f"  localparam real ENABLE_CLOSE = {args.window[1]:.3f};",
                  f"  localparam real FALL_OPEN = {args.fall_window[0]:.3f};",
                  f"  localparam real FALL_CLOSE = {args.fall_window[1]:.3f};",
                  f"  localparam [15:0] FALLING_CHAINS = 16'h{falling:04x};"]
    lines.append("  initial begin")
    for number in range(16):
        lines.append(f"    chain_length[{number}] = {lengths[number]}; out_wire[{number}] = {out_wires[number]:.4f};")
    for group in range(4):
        lines.append(f"    group_size[{group}] = {groups[group]['registers']};")
    lines.append("  end")

    # Group roots
    for group in range(4):
        root = netlist.by_name.get(groups[group]["root"])
        if root is None:
            raise Failure(f"no group root {groups[group]['root']} in the netlist")
        lines.append(f"  always @(posedge dut.{root['scope']}.X) root_edge({group});")

    # Registers and lockups along the chains
    for number in range(16):
        position = 0
        for kind, group, name in chains[number]["cells"]:
            instance = netlist.by_name.get(name)
            if instance is None:
                absent.append(name)
                if kind == "register":
                    position += 1
                continue
            scope = f"dut.{instance['scope']}"
            if kind == "register":
                if not {"CLK", "D", "SCD", "SCE", "Q"} <= set(instance["pins"]):
                    raise Failure(f"{name} ({instance['cell']}) is no scan flop")
                values, count = check_values(sdf, name, ("posedge", "CLK"), ("D", "SCD", "SCE"), field)
                # The probe sees each data pin after its transport delay
                for index, pin in enumerate(("D", "SCD", "SCE")):
                    shift = late.get(name, {}).get(pin, 0.0)
                    values[6 * index + 4] -= shift
                    values[6 * index + 5] -= shift
                clock = sdf.wires.get((name, "CLK"))
                high, high_missing = width_value(sdf, name, "posedge", "CLK", field)
                low, low_missing = width_value(sdf, name, "negedge", "CLK", field)
                missing += count + high_missing + low_missing
                timing = [clock[0][field] if clock else 0.0, clock[1][field] if clock else 0.0, high, low] + values
                lines.append(f"  shift_flop_probe #({number}, {position}, {group}, {verilog_string(name)}, "
                             f"{real_list(timing)}) probe_{number}_{position} (.clk({scope}.CLK), .d({scope}.D), "
                             f".scd({scope}.SCD), .sce({scope}.SCE), .q({scope}.Q));")
                position += 1
            else:
                if instance["cell"] != "sg13g2_dllrq_1":
                    raise Failure(f"lockup {name} is {instance['cell']}, not sg13g2_dllrq_1")
                line, count = latch_probe(sdf, name, instance, scope, "GATE_N", field)
                lines.append(line)
                missing += count

    # Select latches of the delay bypass
    for name in SELECT_LATCHES:
        instance = netlist.by_name.get(name)
        if instance is None or instance["cell"] != "sg13g2_dlhq_1":
            raise Failure(f"no select latch {name} (sg13g2_dlhq_1) in the netlist")
        line, count = latch_probe(sdf, name, instance, f"dut.{instance['scope']}", "GATE", field)
        lines.append(line)
        missing += count

    # Memory clocks
    macros = [instance for instance in netlist.instances if instance["cell"] == MACRO]
    terms = " + ".join(f"dut.{instance['scope']}.clock_edges" for instance in macros) or "0"
    lines.append(f"  function integer memory_clock_edges; memory_clock_edges = {terms}; endfunction")
    lines.append(f"  localparam integer MEMORIES = {len(macros)};")

    with open(os.path.join(path, "shift_params.vh"), "w") as handle:
        handle.write("// Generated by scripts/shift_sim.py\n" + "\n".join(parameters) + "\n")
    with open(os.path.join(path, "shift_design.vh"), "w") as handle:
        handle.write("// Generated by scripts/shift_sim.py\n" + "\n".join(lines) + "\n")
    return missing, absent


def latch_probe(sdf, name, instance, scope, gate, field):
    active_low = gate == "GATE_N"
    closing = ("posedge" if active_low else "negedge", gate)
    values, count = check_values(sdf, name, closing, ("D",), field)
    width, width_missing = width_value(sdf, name, "negedge" if active_low else "posedge", gate, field)
    wire = sdf.wires.get((name, gate))
    timing = [wire[0][field] if wire else 0.0, wire[1][field] if wire else 0.0, width] + values
    label = re.sub(r"\W", "_", name)
    return (f"  shift_latch_probe #({1 if active_low else 0}, {verilog_string(name)}, {real_list(timing)}) "
            f"probe_{label} (.gate({scope}.{gate}), .d({scope}.D));", count + width_missing)


# Runs

def run(command, log_path, limit, env=None):
    start = time.time()
    with open(log_path, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit,
                                    env=env).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {limit} s, see {log_path}")
        except FileNotFoundError:
            raise Failure(f"missing tool {command[0]}")
    return status, time.time() - start


def copy_models(paths, folder):
    """Copy the kit's cell models with a precision of 1 ps. At their own
    10 ps, Icarus rounds every annotated path delay to 10 ps."""
    copies = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)
        if re.search(r"`timescale(?!\s+1ns/1ps)", text):
            raise Failure(f"{path}: unexpected timescale")
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def export(args, corner, folder):
    """Write the netlist and SDF of one corner, or reuse a matching export."""
    netlist = os.path.join(folder, f"fac_slice_{corner}.v")
    sdf = os.path.join(folder, f"fac_slice_{corner}.sdf")
    info = os.path.join(folder, f"export_{corner}.txt")
    sources = [args.odb] + ([args.spef] if args.spef else [])
    if args.reuse and all(os.path.exists(path) for path in (netlist, sdf, info)):
        with open(info) as handle:
            text = handle.read()
        fresh = all(os.path.getmtime(info) > os.path.getmtime(path) for path in sources)
        if f"database {args.odb}\n" in text and f"spef {args.spef or 'none'}\n" in text and fresh:
            log(f"{corner}: reusing the export in {folder}")
            return netlist, sdf, text
    environment = dict(os.environ, SHIFT_SIM_ODB=args.odb, SHIFT_SIM_SPEF=args.spef or "",
                       SHIFT_SIM_CORNER=corner, SHIFT_SIM_OUT=folder)
    log(f"{corner}: exporting {args.odb} with openroad")
    status, seconds = run(["openroad", "-no_splash", "-threads", "1", "-exit", EXPORT_SCRIPT],
                          os.path.join(folder, f"export_{corner}.log"), args.timeout, environment)
    if status != 0:
        raise Failure(f"{corner}: export failed (exit {status}), see {folder}/export_{corner}.log")
    with open(info) as handle:
        text = handle.read()
    log(f"{corner}: export took {seconds:.0f} s")
    return netlist, sdf, text


def simulate(args, corner, folder, case):
    """Build and run the simulation of one corner. Returns the failures and
    the figures for the summary."""
    field, delay_switch = FIELDS[corner]
    os.makedirs(folder, exist_ok=True)
    export_folder = os.path.join(args.work, "export")
    os.makedirs(export_folder, exist_ok=True)
    netlist_path, sdf_path, export_text = export(args, corner, export_folder)
    figures = {"corner": corner, "export": export_text}
    started = time.time()

    # Read the design and its delays
    kit = os.path.join(args.pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    kit_models = [os.path.join(kit, "sg13g2_udp.v"), os.path.join(kit, "sg13g2_stdcell.v")]
    for path in kit_models + [os.path.join(TEMPLATES, "shift_tb.sv"), os.path.join(TEMPLATES, "sram_stub.v")]:
        if not os.path.exists(path):
            raise Failure(f"cannot read {path}")
    models = copy_models(kit_models, folder)
    outputs = read_outputs(models[1])
    outputs[MACRO] = {"A_DOUT", "B_DOUT"}
    netlist = Netlist(netlist_path)
    sdf = Sdf(sdf_path)
    groups, chains = read_chains(args.chains, case.get("chain_edits", []))
    for name in case.get("bypass", []):
        netlist.bypass(name)
        log(f"{corner}: case removes {name} from the netlist and joins its D and Q nets")
    for name, pin, kind, value in case.get("limits", []):
        if name not in netlist.by_name:
            raise Failure(f"case: no instance {name} in the netlist")
        for edge in ("posedge", "negedge"):
            sdf.checks.setdefault(name, []).append((kind.upper(), edge, pin, "posedge", "CLK", [float(value)] * 3))
        log(f"{corner}: case sets the {kind} limit of {name} {pin} to {value} ns")
    log(f"{corner}: {len(netlist.instances)} instances, {len(sdf.cells)} SDF cells, {len(sdf.wires)} wire delays, "
        f"{sum(group['registers'] for group in groups.values())} registers in 16 chains")

    # Write the simulation inputs
    sim_netlist = os.path.join(folder, "netlist.v")
    late = data_delays(netlist, sdf, chains, field)
    blocks = netlist.write(sim_netlist, outputs, late)
    sim_sdf = os.path.join(folder, "delays.sdf")
    folded, unpathed, unmatched = write_sdf(sdf, netlist, sim_sdf)
    missing, absent = write_design(folder, netlist, sdf, groups, chains, field, sim_sdf, args, late)
    figures.update(late=sum(len(pins) for pins in late.values()), folded=folded, unpathed=unpathed, conditional=sdf.conditional_only, blocks=blocks,
                   missing_checks=missing, macro_checks=sdf.macro_checks)
    log(f"{corner}: {folded} paths carry their input wire delay, {sdf.conditional_only} paths given only under "
        f"conditions take the widest, {missing} timing check values missing")
    failures = []
    for name in absent:
        failures.append(f"chain description names {name}, which is not in the netlist")
    for name in unmatched:
        if name not in case.get("bypass", []):
            failures.append(f"SDF names {name}, which is not in the netlist")

    # Expected root edge delays from scan_clk
    drivers = netlist.drivers(outputs)
    expected = {}
    for mode in ("shift", "capture"):
        for group in range(4):
            hops = clock_path(netlist, drivers, groups[group]["root"], mode)
            delay, rising = path_delay(sdf, hops, field, group < 2)
            expected[(mode, group)] = (delay, rising, len(hops))
    figures["expected"] = expected

    # Compile
    vvp = os.path.join(folder, "shift_tb.vvp")
    command = ["iverilog", "-g2012", "-gspecify", delay_switch, "-o", vvp, "-s", "shift_tb", "-I", folder,
               *models, os.path.join(TEMPLATES, "sram_stub.v"), sim_netlist, os.path.join(TEMPLATES, "shift_tb.sv")]
    log(f"{corner}: compiling with {' '.join(command[:4])}")
    status, seconds = run(command, os.path.join(folder, "compile.log"), args.timeout)
    if status != 0:
        with open(os.path.join(folder, "compile.log")) as handle:
            errors = [line.strip() for line in handle if "error" in line.lower()][:10]
        raise Failure(f"{corner}: compile failed (exit {status}): {errors}")
    with open(os.path.join(folder, "compile.log")) as handle:
        figures["compile_notes"] = sum(1 for line in handle if "Timing checks are not supported" in line)
    log(f"{corner}: compiled in {seconds:.0f} s, {figures['compile_notes']} notes that timing checks are not "
        "supported and their delayed signals are copies")

    # Simulate
    log(f"{corner}: simulating, log in {folder}/sim.log")
    status, seconds = run(["vvp", "-n", vvp, "-sdf-warn"], os.path.join(folder, "sim.log"), args.timeout)
    figures["seconds"] = time.time() - started
    figures["sim_seconds"] = seconds
    with open(os.path.join(folder, "sim.log")) as handle:
        text = handle.read()
    if status != 0:
        failures.append(f"vvp exit {status}")
    failures.extend(read_results(text, figures, expected))
    figures["failures"] = failures
    return failures, figures


def read_results(text, figures, expected):
    failures = []
    sdf_errors = [line for line in text.split("\n") if "SDF ERROR" in line]
    sdf_warnings = [line for line in text.split("\n") if "SDF WARNING" in line]
    figures["sdf_messages"] = (len(sdf_errors), len(sdf_warnings))
    for line in (sdf_errors + sdf_warnings)[:5]:
        failures.append(f"annotation: {line.strip()}")
    if sdf_errors or sdf_warnings:
        failures.append(f"annotation: {len(sdf_errors)} SDF errors and {len(sdf_warnings)} warnings")
    figures["messages"] = [line for line in text.split("\n") if line.startswith("FAIL  ")]

    # Figures of the bench
    done = re.search(r"^DONE cycles (\d+) errors (\d+)$", text, re.M)
    if not done:
        failures.append("the bench did not reach its end")
        return failures
    figures["cycles"] = int(done.group(1))
    counts = {int(kind): int(count) for kind, count in re.findall(r"^ERRORS (\d+) (\d+)$", text, re.M)}
    figures["errors"] = counts
    for kind, count in sorted(counts.items()):
        if count:
            failures.append(f"{ERROR_KINDS[kind]}: {count}")
    if int(done.group(2)) != sum(counts.values()):
        failures.append("error counts do not add up")
    stats = {}
    for mode, group, *values in re.findall(r"^STAT\s+(\w+) (\d) " + " ".join([r"(\S+)"] * 9) + "$", text, re.M):
        stats[(mode, int(group))] = [float(value) for value in values]
    figures["stats"] = stats
    for mode in ("shift", "capture"):
        for group in range(4):
            if (mode, group) not in stats or stats[(mode, group)][8] == 0:
                failures.append(f"no {mode} edges of group {group} measured")
                continue
            measured = stats[(mode, group)][0:2]
            delay, rising, hops = expected[(mode, group)]
            tolerance = 0.001 * hops + 0.002
            if not rising:
                failures.append(f"group {group} root: the traced path does not give the expected polarity")
            if abs(measured[0] - delay) > tolerance or abs(measured[1] - delay) > tolerance:
                failures.append(f"group {group} root in {mode}: simulated {measured[0]:.3f} to {measured[1]:.3f} ns "
                                f"after scan_clk, the SDF path gives {delay:.3f} ns")
    checks = {name: int(count) for name, count in re.findall(r"^CHECKS (\w+) (\d+)$", text, re.M)}
    figures["checks"] = checks
    figures["compares"] = re.findall(r"^COMPARES (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    for chain, first, captured, wrong in figures["compares"]:
        if int(wrong):
            failures.append(f"scan_out[{chain}]: {wrong} mismatches in {int(first) + int(captured)} compares")
    if len(figures["compares"]) != 16 or min(int(entry[1]) for entry in figures["compares"]) < 64:
        failures.append("fewer than 64 scan_out compares after the first load on some chain")
    if figures["compares"] and min(int(entry[2]) for entry in figures["compares"]) < 1:
        failures.append("no scan_out compare of captured data on some chain")
    for name, least in (("loads", 1), ("captures", 1), ("register_reads", 1)):
        if checks.get(name, 0) < least:
            failures.append(f"bench reports {checks.get(name, 0)} {name}")
    tree = re.search(r"^TREE (\S+) (\S+)$", text, re.M)
    figures["tree"] = (float(tree.group(1)), float(tree.group(2))) if tree else None
    figures["enable"] = re.findall(r"^ENABLE\s+(\w+) (\d+) (-?[\d.]+) (-?[\d.]+)$", text, re.M)
    return failures


def report(figures):
    corner = figures["corner"]
    print(f"\nShift simulation, {corner} corner")
    for line in figures["export"].strip().split("\n"):
        print(f"  {line}")
    print(f"  {figures.get('blocks', 0)} blocks of up to {BLOCK_SIZE} cells, run time {figures.get('seconds', 0):.0f} s "
          f"(simulation {figures.get('sim_seconds', 0):.0f} s), {figures.get('cycles', 0)} scan_clk cycles")
    print("  SDF in Icarus 13: IOPATH is honoured. COND is ignored, so each path takes its unconditional")
    print("  delay, or the widest conditional one. INTERCONNECT needs -ginterconnect, took about half an hour")
    print("  to annotate at this size and still failed on some entries, so it is left out and each wire")
    print("  delay is added to the paths from the input that it feeds (the larger of rise and fall at the")
    print("  slow corner, the smaller at the fast corner). TIMINGCHECK is read but never checked, and the")
    print("  models' $setuphold never drive their notifiers, so the bench itself checks setup, hold and")
    print("  width of every scan flop, lockup and select latch with the SDF limits and exact wire delays.")
    print("  The flop models sample at the clock edge without its wire delay, which is in CLK to Q, so")
    print("  each scan flop's D, SCD and SCE pins get a transport delay of their wire delay less the")
    print("  clock's, where that is positive; the order check below reports any case this leaves.")
    if "late" in figures:
        print(f"  Data pins delayed so: {figures['late']}")
    print("  The kit models run from a copy at 1 ps, since at their own 10 ps every delay is rounded.")
    print("  The memories are a stub with outputs at zero, because their clocks are gated off in scan.")
    if "folded" in figures:
        unpathed = ", ".join(f"{count} {kind}" for kind, count in sorted(figures["unpathed"].items()))
        print(f"  Wire delays onto inputs without a path (taken by the checks where they are probed): {unpathed}")
        print(f"  SDF messages: {figures.get('sdf_messages', ('?', '?'))[0]} errors, "
              f"{figures.get('sdf_messages', ('?', '?'))[1]} warnings; {figures['missing_checks']} check limits "
              f"missing in the SDF; {figures['macro_checks']} memory checks not simulated (no memory clock in scan)")
    stats = figures.get("stats", {})
    if stats:
        print("\n  mode     group  root after scan_clk  SDF path  clock pin after root  Q after root  "
              "next group edge  margin")
        for (mode, group), values in sorted(stats.items()):
            delay = figures["expected"][(mode, group)][0]
            margin = values[6] - values[5]
            print(f"  {mode:8} {group:5}  {values[0]:6.3f} to {values[1]:6.3f}   {delay:7.3f}  "
                  f"{values[2]:6.3f} to {values[3]:6.3f}      {values[4]:6.3f} to {values[5]:6.3f}  "
                  f"{values[6]:8.3f} ns     {margin:6.3f}")
    if figures.get("enable"):
        print("\n  scan_enable changes (point, cycle, ns after the cycle's rising edge of scan_clk, ns after the last group 3 edge):")
        for point, cycle, offset, after in figures["enable"]:
            print(f"    {point:10} cycle {cycle:>5}  {offset:>7} ns  {after:>7} ns")
    if figures.get("tree"):
        print(f"  scan_enable reaches the scan flops {figures['tree'][0]:.3f} to {figures['tree'][1]:.3f} ns "
              "after the pin")
    if figures.get("checks"):
        print("\n  " + ", ".join(f"{name.replace('_', ' ')} {count}" for name, count in figures["checks"].items()))
    if figures.get("compares"):
        counts = [int(entry[1]) + int(entry[2]) for entry in figures["compares"]]
        print(f"  scan_out compares per chain: {min(counts)} to {max(counts)}")
    for line in figures.get("messages", [])[:60]:
        print(f"  {line}")
    for line in figures.get("failures", []):
        print(f"FAIL  {corner}: {line}")
    if not figures.get("failures"):
        print(f"PASS  {corner}")


def read_case(path):
    case = {"chain_edits": [], "bypass": [], "limits": [], "expect": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("swap", "group") and len(words) == 4:
                case["chain_edits"].append(words)
            elif words[0] == "bypass" and len(words) == 2:
                case["bypass"].append(words[1])
            elif words[0] == "limit" and len(words) == 5 and words[3] in ("setup", "hold"):
                case["limits"].append(words[1:])
            elif words[0] == "expect":
                case["expect"].append(line.split(None, 1)[1].strip())
            else:
                raise Failure(f"case {path}:{number}: unparsed line {line.strip()!r}")
    if not case["expect"]:
        raise Failure(f"case {path}: no expect line")
    return case


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a fac_slice database with delays")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--spef", help="parasitics; default 6_final.spef beside a 6_final.odb, "
                        "otherwise none (placement estimate)")
    parser.add_argument("--chains", help="chain description, default scan_chains.txt beside the database")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--work", default=os.environ.get("SHIFT_SIM_WORK", os.path.join(ROOT, "build/shift_sim")))
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--variants", type=int, default=3,
                        help="scan_enable changes at the window's opening, midway and close: 1 to 3 of them")
    parser.add_argument("--window", default="22.0,24.0",
                        help="window of the rise of scan_enable in the capture cycle, at the pin, "
                        "ns after the capture edge of scan_clk")
    parser.add_argument("--fall-window", default="24.0,49.0",
                        help="window of the fall of scan_enable ahead of a capture, at the pin, ns after the "
                        "last rising shift edge, in the period in which scan_clk is held low")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="reuse an export newer than the database")
    parser.add_argument("--case", action="append", default=[], help="bad input to apply (tests/cases/shift_sim_*)")
    parser.add_argument("--selftest", action="store_true", help="run every shift_sim case, each must fail")
    args = parser.parse_args()
    name = "shift_sim selftest" if args.selftest else "shift_sim"
    try:
        verdict = main_checked(args)
    except Failure as error:
        print(f"FAIL  {error}")
        verdict = False
    print(f"{name}: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


def main_checked(args):
    if args.spef is None:
        beside = os.path.join(os.path.dirname(args.odb), "6_final.spef")
        args.spef = beside if os.path.basename(args.odb) == "6_final.odb" else ""
    if args.chains is None:
        args.chains = os.path.join(os.path.dirname(args.odb), "scan_chains.txt")
    args.odb = os.path.abspath(args.odb)
    args.spef = os.path.abspath(args.spef) if args.spef else ""
    args.work = os.path.abspath(args.work)
    for path in [args.odb, args.chains] + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            raise Failure(f"cannot read {path}")
    if not 1 <= args.variants <= 3:
        raise Failure("--variants must be 1, 2 or 3")
    try:
        args.window = [float(value) for value in args.window.split(",")]
    except ValueError:
        args.window = []
    if len(args.window) != 2 or not 12.5 < args.window[0] <= args.window[1] < 25.0:
        raise Failure("--window must be two times between 12.5 and 25 ns")
    try:
        args.fall_window = [float(value) for value in args.fall_window.split(",")]
    except ValueError:
        args.fall_window = []
    if len(args.fall_window) != 2 or not 12.5 < args.fall_window[0] <= args.fall_window[1] < 50.0:
        raise Failure("--fall-window must be two times between 12.5 and 50 ns")
    corners = args.corners.split(",")
    if any(corner not in FIELDS for corner in corners):
        raise Failure(f"unknown corner in {args.corners}")
    for tool in ("openroad", "iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            raise Failure(f"missing tool {tool}")
    os.makedirs(args.work, exist_ok=True)
    log(f"database {args.odb}, parasitics {args.spef or 'placement estimate'}, chains {args.chains}")

    if args.selftest:
        return selftest(args, corners)
    case = {"chain_edits": [], "bypass": [], "limits": [], "expect": []}
    for path in args.case:
        extra = read_case(path)
        for key in case:
            case[key].extend(extra[key])
        log(f"applying the bad case {path}")
    results = run_corners(args, corners, case, "run")
    verdict = True
    for corner in corners:
        failures, figures = results[corner]
        report(figures)
        verdict = verdict and not failures
    return verdict


def run_corners(args, corners, case, label):
    """Run the corners, up to --jobs at a time, each in its own process."""
    if len(corners) == 1 or args.jobs < 2:
        results = {}
        for corner in corners:
            results[corner] = guarded(args, corner, os.path.join(args.work, f"{label}_{corner}"), case)
        return results
    import concurrent.futures
    with concurrent.futures.ProcessPoolExecutor(max_workers=min(args.jobs, len(corners))) as pool:
        futures = {corner: pool.submit(guarded, args, corner, os.path.join(args.work, f"{label}_{corner}"), case)
                   for corner in corners}
        return {corner: future.result() for corner, future in futures.items()}


def guarded(args, corner, folder, case):
    try:
        return simulate(args, corner, folder, case)
    except Failure as error:
        return [str(error)], {"corner": corner, "export": "", "failures": [str(error)]}


def selftest(args, corners):
    """Run every bad case at the first corner, up to --jobs at a time. Each
    must fail and print what its case file expects."""
    paths = sorted(os.path.join(CASES, name) for name in os.listdir(CASES)
                   if name.startswith("shift_sim_") and name.endswith(".txt"))
    if not paths:
        raise Failure(f"no shift_sim cases in {CASES}")
    args.reuse = True
    cases = [(os.path.splitext(os.path.basename(path))[0], read_case(path)) for path in paths]
    baseline = {"chain_edits": [], "bypass": [], "limits": [], "expect": []}

    # Export once, so that parallel cases share it
    export_folder = os.path.join(args.work, "export")
    os.makedirs(export_folder, exist_ok=True)
    export(args, corners[0], export_folder)
    for label, case in cases:
        log(f"self-test {label} at the {corners[0]} corner")
    log(f"self-test of the unmodified design at the {corners[0]} corner, which must not show what the cases expect")
    jobs = [(label, os.path.join(args.work, label), case) for label, case in cases]
    jobs.append(("unmodified", os.path.join(args.work, "unmodified"), baseline))
    if args.jobs < 2:
        results = [guarded(args, corners[0], folder, case) for _, folder, case in jobs]
    else:
        import concurrent.futures
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(guarded, args, corners[0], folder, case) for _, folder, case in jobs]
            results = [future.result() for future in futures]
    verdict = True
    plain_failures, plain_figures = results[-1]
    print("\nSelf-test reference, the unmodified design")
    report(plain_figures)
    plain = "\n".join(plain_failures + plain_figures.get("messages", []))
    for (label, case), (failures, figures) in zip(cases, results):
        print(f"\nSelf-test {label}")
        report(figures)
        text = "\n".join(failures + figures.get("messages", []))
        unmet = [pattern for pattern in case["expect"] if not re.search(pattern, text, re.M)]
        shared = [pattern for pattern in case["expect"] if re.search(pattern, plain, re.M)]
        if not failures:
            print(f"FAIL  self-test {label}: the check passed on the bad input")
            verdict = False
        elif unmet:
            print(f"FAIL  self-test {label}: the check failed, but without {unmet}")
            verdict = False
        elif shared:
            print(f"FAIL  self-test {label}: the unmodified design shows {shared} as well")
            verdict = False
        else:
            print(f"PASS  self-test {label}: the check failed as it must, findings: {len(failures)}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
