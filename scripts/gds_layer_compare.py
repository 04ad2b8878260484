#!/usr/bin/env python3
# GDS comparison by layer

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

NAME = "gds_layer_compare"
METAL_GROUPS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
LISTED = 10
TILE = 100.0
THREADS = 2
START = time.time()


class Failure(Exception):
    pass


def log(message):
    print(f"{NAME}: {message} ({time.time() - START:.1f} s)", flush=True)


# Layer names of the kit

def read_layer_names(pdk_root):
    path = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name").strip()
    if not names:
        raise Failure(f"no layer in the kit's layer properties {path}")
    log(f"read {len(names)} layer names from {path}")
    return names


def is_metal(layer, names):
    return layer in names and names[layer].split(".")[0] in METAL_GROUPS


def label(layer, names):
    return f"{names.get(layer, 'unknown')} {layer[0]}/{layer[1]}"


def shape_key(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    return str(shape.polygon)


def placement(array):
    text = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        text += f" array {array.a} {array.b} {array.na} {array.nb}"
    return text


# One layout

class Side:
    def __init__(self, path, top_name, role, names):
        import klayout.db as kdb
        self.path = path
        self.role = role
        if not os.path.isfile(path):
            raise Failure(f"cannot read the {role} GDS {path}: no such file")
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Failure(f"cannot read the {role} GDS {path}: {error}")
        if not self.layout.has_cell(top_name):
            raise Failure(f"the {role} GDS {path} has no cell {top_name}")
        self.top = self.layout.cell(top_name)
        self.index = {}
        for layer_index in self.layout.layer_indexes():
            info = self.layout.get_info(layer_index)
            self.index[(info.layer, info.datatype)] = layer_index
        log(f"read the {role} GDS {path}: {self.layout.cells()} cells, {self.top.child_instances()} instances "
            f"in {top_name}, {len(self.index)} layers")
        self.describe_cells(names)

    def own_shapes(self, cell):
        shapes = {}
        for layer, layer_index in self.index.items():
            keys = [shape_key(shape) for shape in cell.shapes(layer_index).each()]
            if keys:
                shapes[layer] = collections.Counter(keys)
        return shapes

    def describe_cells(self, names):
        # Digest each cell below the top with the digests of its children, so that a change deep inside a
        # memory shows at the macro
        layout = self.layout
        self.cells = {}
        self.by_index = {}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index == self.top.cell_index():
                continue
            cell = layout.cell(cell_index)
            shapes = self.own_shapes(cell)
            flat = collections.Counter({layer: sum(keys.values()) for layer, keys in shapes.items()})
            children = collections.Counter()
            for inst in cell.each_inst():
                array = inst.cell_inst
                child = self.by_index[array.cell_index]
                children[f"{child['name']} {child['digest']} {placement(array)}"] += 1
                for layer, number in child["flat"].items():
                    flat[layer] += number * array.size()
            digest = hashlib.sha1()
            for layer in sorted(shapes):
                digest.update(f"layer {layer[0]}/{layer[1]}\n".encode())
                digest.update("\n".join(sorted(shapes[layer].elements())).encode())
            digest.update("\nchildren\n".encode())
            digest.update("\n".join(sorted(children.elements())).encode())
            via = bool(flat) and all(is_metal(layer, names) for layer in flat)
            entry = {"name": cell.name, "digest": digest.hexdigest(), "via": via, "shapes": shapes,
                     "children": children, "flat": flat}
            self.cells[cell.name] = entry
            self.by_index[cell_index] = entry

    def key_instances(self):
        # Key via cells by content, because the router may rename or redraw them
        self.keys = []
        for inst in self.top.each_inst():
            array = inst.cell_inst
            cell = self.by_index[array.cell_index]
            kind = f"via {cell['digest']}" if cell["via"] else f"cell {cell['name']}"
            self.keys.append(f"{kind} {placement(array)}")
        self.shapes = self.own_shapes(self.top)

    def gather(self, extra_keys, extra_shapes):
        # Copy what only this side holds into a cell of its own, for the XOR
        layout = self.layout
        name = "GDS_COMPARE_ONLY"
        while layout.has_cell(name):
            name += "_"
        self.holder = layout.create_cell(name)
        wanted = collections.Counter(extra_keys)
        self.cell_instances = []
        self.via_instances = 0
        self.only = collections.Counter()
        if wanted:
            for position, inst in enumerate(self.top.each_inst()):
                key = self.keys[position]
                if wanted[key] <= 0:
                    continue
                wanted[key] -= 1
                array = inst.cell_inst
                self.holder.insert(array)
                cell = self.by_index[array.cell_index]
                for layer, number in cell["flat"].items():
                    self.only[layer] += number * array.size()
                if cell["via"]:
                    self.via_instances += 1
                else:
                    name = inst.property(1)
                    self.cell_instances.append((str(name) if name is not None else "", cell["name"],
                                                inst.dcplx_trans.disp))
        for layer, extra in extra_shapes.items():
            wanted = collections.Counter(extra)
            self.only[layer] += sum(extra.values())
            for shape in self.top.shapes(self.index[layer]).each():
                key = shape_key(shape)
                if wanted[key] > 0:
                    wanted[key] -= 1
                    self.holder.shapes(self.index[layer]).insert(shape)


# XOR area of one layer

def xor_area(reference, changed, layer):
    """Each tile takes what only one side holds, less every shape of the other side in that tile. The
    shapes that both sides hold cancel, so the sum over the tiles is the XOR of the whole layer. A tile
    where nothing differs costs next to nothing, because both of its differences start empty."""
    import klayout.db as kdb

    class Total(kdb.TileOutputReceiver):
        def __init__(self):
            self.area = 0

        def put(self, ix, iy, tile, value, dbu, clip):
            self.area += value

    index_reference = reference.layout.layer(*layer)
    index_changed = changed.layout.layer(*layer)
    processor = kdb.TilingProcessor()
    processor.input("gone", reference.holder.begin_shapes_rec(index_reference))
    processor.input("new", changed.holder.begin_shapes_rec(index_changed))
    processor.input("before", reference.top.begin_shapes_rec(index_reference))
    processor.input("after", changed.top.begin_shapes_rec(index_changed))
    processor.dbu = reference.layout.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS
    total = Total()
    processor.output("total", total)
    # A layout that fits in one tile runs without tiles, and _tile is nil then
    processor.queue("var only = (gone - after) + (new - before); _output(total, (_tile ? (only & _tile) : only).area)")
    processor.execute(f"XOR of {layer[0]}/{layer[1]}")
    return total.area * reference.layout.dbu ** 2


def location(disp):
    return f"({disp.x:.3f}, {disp.y:.3f})"


# Comparison

def compare(args):
    names = read_layer_names(args.pdk_root)
    reference = Side(args.reference, args.top, "reference", names)
    changed = Side(args.changed, args.top, "changed", names)
    if abs(reference.layout.dbu - changed.layout.dbu) > 1e-12:
        raise Failure(f"database units differ: {reference.layout.dbu} and {changed.layout.dbu} um")
    log(f"digested {len(reference.cells)} and {len(changed.cells)} cells below {args.top}")

    # Compare cell definitions other than via cells
    cell_problems = []
    cell_layers = collections.Counter()
    via_changes = []
    empty = collections.Counter()
    for cell_name in sorted(set(reference.cells) | set(changed.cells)):
        before = reference.cells.get(cell_name)
        after = changed.cells.get(cell_name)
        if before and after and before["digest"] == after["digest"]:
            continue
        if (before is None or before["via"]) and (after is None or after["via"]):
            if before and after:
                via_changes.append(cell_name)
            continue
        if before is None or after is None:
            cell_problems.append(f"{cell_name}: only in the {'reference' if after is None else 'changed'} GDS")
            continue
        parts = []
        for layer in sorted(set(before["shapes"]) | set(after["shapes"])):
            removed = before["shapes"].get(layer, empty) - after["shapes"].get(layer, empty)
            added = after["shapes"].get(layer, empty) - before["shapes"].get(layer, empty)
            if removed or added:
                cell_layers[layer] += 1
                parts.append(f"{label(layer, names)} {sum(removed.values())} shapes only in the reference "
                             f"and {sum(added.values())} only in the change")
        if before["children"] != after["children"]:
            parts.append("its instances or the cells below it differ")
        cell_problems.append(f"{cell_name}: " + ", ".join(parts))

    # Compare the instances and own shapes of the top
    reference.key_instances()
    changed.key_instances()
    count_reference = collections.Counter(reference.keys)
    count_changed = collections.Counter(changed.keys)
    log(f"keyed {len(reference.keys)} and {len(changed.keys)} instances and "
        f"{sum(sum(keys.values()) for keys in reference.shapes.values())} and "
        f"{sum(sum(keys.values()) for keys in changed.shapes.values())} shapes of {args.top}")
    shapes_removed = {}
    shapes_added = {}
    for layer in set(reference.shapes) | set(changed.shapes):
        before = reference.shapes.get(layer, empty)
        after = changed.shapes.get(layer, empty)
        if before - after:
            shapes_removed[layer] = before - after
        if after - before:
            shapes_added[layer] = after - before
    reference.gather(count_reference - count_changed, shapes_removed)
    changed.gather(count_changed - count_reference, shapes_added)
    log(f"gathered what differs: {len(reference.cell_instances)} and {len(changed.cell_instances)} cell instances, "
        f"{reference.via_instances} and {changed.via_instances} via instances, "
        f"{sum(sum(keys.values()) for keys in shapes_removed.values())} and "
        f"{sum(sum(keys.values()) for keys in shapes_added.values())} shapes of {args.top}")

    # Pair removed and added cells of the same name and kind as moved
    arrivals = {}
    for entry in changed.cell_instances:
        if entry[0]:
            arrivals.setdefault(entry[:2], []).append(entry)
    moved = []
    removed = []
    for entry in reference.cell_instances:
        if entry[0] and arrivals.get(entry[:2]):
            moved.append((entry, arrivals[entry[:2]].pop()))
        else:
            removed.append(entry)
    added = [entry for entries in arrivals.values() for entry in entries]
    added += [entry for entry in changed.cell_instances if not entry[0]]

    # Measure the XOR of every layer that differs
    differing = sorted(layer for layer in set(reference.only) | set(changed.only) | set(cell_layers)
                       if reference.only[layer] or changed.only[layer] or cell_layers[layer])
    log(f"layers that differ: {len(differing)}, XOR in {TILE:.0f} um tiles on {THREADS} threads")
    areas = {}
    for layer in differing:
        areas[layer] = xor_area(reference, changed, layer)
        log(f"XOR of {label(layer, names)}: {areas[layer]:.3f} um2")

    # List the layers that differ
    lines = [f"Reference: {reference.path}", f"Changed:   {changed.path}",
             f"Top cell:  {args.top}, layer names from {os.path.join(args.pdk_root, 'ihp-sg13g2')}", ""]
    metal_layers = [layer for layer in differing if is_metal(layer, names)]
    base_layers = [layer for layer in differing if not is_metal(layer, names)]
    if differing:
        lines.append(f"{'Layer':<8} {'Name':<22} {'Class':<6} {'Only in reference':>18} {'Only in change':>15} "
                     f"{'XOR area (um2)':>15} {'Cells':>6}")
        for layer in differing:
            kind = "metal" if is_metal(layer, names) else "base"
            lines.append(f"{layer[0]:>3}/{layer[1]:<4} {names.get(layer, 'unknown'):<22} {kind:<6} "
                         f"{reference.only[layer]:>18,} {changed.only[layer]:>15,} {areas[layer]:>15.3f} "
                         f"{cell_layers[layer]:>6}")
        lines.append("Shapes are counted flat, every shape of a moved, added or removed instance included. Cells")
        lines.append("counts the cell definitions that differ on the layer, whose shapes are left out of the other")
        lines.append("columns.")
    else:
        lines.append("No layer differs.")
    all_layers = set(reference.index) | set(changed.index)
    unknown = sorted(layer for layer in all_layers if layer not in names)
    lines.append(f"{len(all_layers)} layers compared, {len(metal_layers)} metal and via layers and "
                 f"{len(base_layers)} base layers differ.")
    if unknown:
        lines.append("Layers missing from the kit's layer properties, taken as base layers: "
                     + ", ".join(f"{layer[0]}/{layer[1]}" for layer in unknown))
    lines.append("")

    # List instances and cell definitions
    lines.append(f"Instances of {args.top}: {len(reference.keys):,} in the reference and {len(changed.keys):,} in "
                 f"the change. Via instances only in the reference {reference.via_instances:,}, only in the change "
                 f"{changed.via_instances:,}.")
    lines.append(f"Cell instances moved {len(moved):,}, removed {len(removed):,}, added {len(added):,}.")
    for before, after in moved[:LISTED]:
        lines.append(f"  moved    {before[0]} ({before[1]}) from {location(before[2])} to {location(after[2])}")
    for entry in removed[:LISTED]:
        lines.append(f"  removed  {entry[0] or 'unnamed'} ({entry[1]}) at {location(entry[2])}")
    for entry in added[:LISTED]:
        lines.append(f"  added    {entry[0] or 'unnamed'} ({entry[1]}) at {location(entry[2])}")
    if max(len(moved), len(removed), len(added)) > LISTED:
        lines.append(f"  The first {LISTED} of each kind are listed.")
    lines.append(f"Cell definitions: {len(set(reference.cells) | set(changed.cells))} compared, "
                 f"{len(cell_problems)} other than via cells differ.")
    for problem in cell_problems[:LISTED]:
        lines.append(f"  {problem}")
    if len(cell_problems) > LISTED:
        lines.append(f"  The first {LISTED} are listed.")
    if via_changes:
        lines.append("Via cells whose content differs, counted as metal and via shapes: " + ", ".join(via_changes))
    lines.append("")

    # Decide
    failures = []
    if base_layers:
        failures.append("base layers differ: " + ", ".join(label(layer, names) for layer in base_layers))
    if moved or removed or added:
        failures.append(f"cell instances moved {len(moved)}, removed {len(removed)}, added {len(added)}")
    if cell_problems:
        failures.append(f"cell definitions that differ {len(cell_problems)}")
    seconds = f"({time.time() - START:.0f} s)"
    if failures:
        lines.append(f"{NAME}: FAIL " + ", ".join(failures) + f" {seconds}")
    elif metal_layers:
        lines.append(f"{NAME}: PASS only metal and via layers differ: "
                     + ", ".join(label(layer, names) for layer in metal_layers) + f" {seconds}")
    else:
        lines.append(f"{NAME}: PASS no layer differs {seconds}")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("reference", help="GDS of the base release")
    parser.add_argument("changed", help="GDS of the metal change")
    parser.add_argument("top", nargs="?", default="fac_slice", help="top cell (fac_slice)")
    parser.add_argument("report", nargs="?", default="", help="report file")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT") or "/opt/pdk")
    args = parser.parse_args()

    try:
        lines, ok = compare(args)
    except Failure as error:
        lines, ok = [f"{NAME}: FAIL cannot compare: {error}"], False
    except Exception as error:
        lines, ok = [f"{NAME}: FAIL cannot compare: {type(error).__name__}: {error}"], False
    print("", flush=True)
    for line in lines:
        print(line, flush=True)

    # Write the report
    if args.report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"{NAME}: FAIL cannot write the report {args.report}: {error}", flush=True)
            return 1
        print(f"{NAME}: wrote {args.report}", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
