#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# metal stack by GDS layer number, every datatype of it: metals, vias, top metals, MIM and passivation
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 36: "MIM", 129: "Vmim",
    9: "Passiv",
}

# layers below Metal1 that the kit's standard-cell and SRAM layouts hold, as layer/datatype; the digest stops on
# any other layer outside the metal stack
BASE_LAYERS = [
    (1, 0),     # Activ
    (5, 0),     # GatPoly
    (6, 0),     # Cont
    (14, 0),    # pSD
    (16, 0),    # DigiBnd
    (25, 0),    # SRAM
    (31, 0),    # NWell
    (63, 0),    # TEXT
    (99, 31),   # Recog.diode
    (189, 4),   # prBoundary.boundary
    (235, 4),   # not in the kit's layer table, drawn by two cells of the SRAM layouts
]

# datatypes that go onto a layer's mask
MASK_DATATYPES = (0, 22)

PROPERTY_NAME = 1


# names by (layer, datatype) from the kit's layer properties
def layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)(@\d+)?</source>", block)
        name = re.search(r"<name>(.*?)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise SystemExit(f"no layer names in {path}")
    return names


def is_metal(key):
    return key[0] in METAL_LAYERS


def sha(text):
    return hashlib.sha256(text.encode()).hexdigest()


def placement_text(inst):
    trans = str(inst.cplx_trans) if inst.is_complex() else str(inst.trans)
    if inst.is_regular_array():
        trans += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
    return trans


# a cell's own shapes on one layer, merged, so that a box and an equal polygon hash alike
def own_hash(cell, layer_index):
    shapes = cell.shapes(layer_index)
    region = db.Region(shapes)
    region.merge()
    lines = [str(polygon) for polygon in region.each()]
    lines += ["text " + str(shape.text) for shape in shapes.each(db.Shapes.STexts)]
    lines.sort()
    return sha("\n".join(lines))


# per-layer hash of every cell under the top, over its own shapes and its children's hashes and placements
class Hierarchy:

    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), expected one")
        self.top = tops[0]
        self.layers = {}
        for layer_index in self.layout.layer_indexes():
            info = self.layout.get_info(layer_index)
            self.layers[(info.layer, info.datatype)] = layer_index
        self.reachable = set(self.top.called_cells()) | {self.top.cell_index()}
        self.hashes = {}
        self.children = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index in self.reachable:
                self.hash_cell(self.layout.cell(cell_index))

    def hash_cell(self, cell):
        placements = collections.defaultdict(list)
        for inst in cell.each_inst():
            placements[inst.cell_index].append((placement_text(inst), inst.property(PROPERTY_NAME)))
        self.children[cell.cell_index()] = placements

        # one hash per child for its sorted placements, merged where two children have equal content on a layer
        placement_hash = {}
        for child, entries in placements.items():
            entries.sort(key=lambda entry: entry[0])
            placement_hash[child] = sha("\n".join(entry[0] for entry in entries))

        hashes = {}
        for key, layer_index in self.layers.items():
            own = "" if cell.shapes(layer_index).is_empty() else own_hash(cell, layer_index)
            groups = collections.defaultdict(list)
            for child in placements:
                child_hash = self.hashes[child].get(key)
                if child_hash:
                    groups[child_hash].append(child)
            if not own and not groups:
                continue
            parts = [own]
            for child_hash in sorted(groups):
                members = groups[child_hash]
                if len(members) == 1:
                    parts.append(child_hash + " " + placement_hash[members[0]])
                else:
                    merged = sorted(entry[0] for child in members for entry in placements[child])
                    parts.append(child_hash + " " + sha("\n".join(merged)))
            hashes[key] = sha("\n".join(parts))
        self.hashes[cell.cell_index()] = hashes

    def has_base(self, cell_index):
        return any(not is_metal(key) for key in self.hashes[cell_index])

    def top_hashes(self):
        return self.hashes[self.top.cell_index()]

    def top_shape_count(self, key):
        layer_index = self.layers.get(key)
        return 0 if layer_index is None else self.top.shapes(layer_index).size()

    # instances of cells with base-layer content by parent, as (child, placement) to instance names
    def base_placements(self):
        result = {}
        for parent, placements in self.children.items():
            if not self.has_base(parent):
                continue
            entries = collections.defaultdict(list)
            for child, items in placements.items():
                if self.has_base(child):
                    child_name = self.layout.cell(child).name
                    for placement, name in items:
                        entries[(child_name, placement)].append(name)
            result[self.layout.cell(parent).name] = entries
        return result


def hierarchy_differences(release, eco, limit=20):
    lines = []
    release_placements = release.base_placements()
    eco_placements = eco.base_placements()
    for parent in sorted(set(release_placements) | set(eco_placements)):
        if parent not in eco_placements or parent not in release_placements:
            side = "release" if parent in release_placements else "ECO"
            lines.append(f"cell {parent} with base layers only in the {side} GDS")
            continue
        before = collections.Counter({key: len(names) for key, names in release_placements[parent].items()})
        after = collections.Counter({key: len(names) for key, names in eco_placements[parent].items()})
        removed = before - after
        added = after - before
        for label, counter, placements in (("removed", removed, release_placements), ("added", added, eco_placements)):
            for count, (child_name, placement) in enumerate(sorted(counter)):
                if count == limit:
                    lines.append(f"{parent}: {len(counter) - limit} more {label}")
                    break
                names = ",".join(str(name) for name in placements[parent][(child_name, placement)])
                lines.append(f"{parent}: {label} {child_name} {names} at {placement}")
    return lines


def compare(release_path, eco_path, report_path):
    names = layer_names()
    start = time.time()
    release = Hierarchy(release_path)
    eco = Hierarchy(eco_path)
    release_hashes = release.top_hashes()
    eco_hashes = eco.top_hashes()

    rows = []
    for key in sorted(set(release_hashes) | set(eco_hashes)):
        if release_hashes.get(key) == eco_hashes.get(key):
            continue
        name = names.get(key, "not in the kit's layer table")
        kind = "metal" if is_metal(key) else "below Metal1"
        mask = METAL_LAYERS.get(key[0], name.split(".")[0]) if key[1] in MASK_DATATYPES else "-"
        rows.append((name, f"{key[0]}/{key[1]}", kind, mask, release.top_shape_count(key), eco.top_shape_count(key)))
    hierarchy = hierarchy_differences(release, eco)

    lines = [f"release {release_path}", f"ECO {eco_path}",
             f"layers in either {len(set(release_hashes) | set(eco_hashes))}, differing {len(rows)}", ""]
    header = ("layer", "number", "kind", "mask", "top shapes release", "top shapes ECO")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    masks = sorted({row[3] for row in rows if row[3] != "-"})
    lines += ["", "masks to order: " + (" ".join(masks) if masks else "none")]
    lines += ["", f"instances of cells with base layers: {len(hierarchy)} differences"] + hierarchy

    base_rows = [row for row in rows if row[2] == "below Metal1"]
    if base_rows or hierarchy:
        reasons = []
        if base_rows:
            reasons.append("layers below Metal1 differ: " + " ".join(row[1] for row in base_rows))
        if hierarchy:
            reasons.append("cell placements under the top differ")
        verdict = "FAIL " + ", ".join(reasons)
    else:
        verdict = "PASS metal and via layers only"
    lines += ["", verdict, f"time {time.time() - start:.1f} s"]

    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


def edit(source, target, box, move):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    if box:
        layer, datatype, left, bottom, right, top_edge = box
        top.shapes(layout.layer(int(layer), int(datatype))).insert(
            db.Box(int(left), int(bottom), int(right), int(top_edge)))
        print(f"added box {layer}/{datatype} ({left},{bottom};{right},{top_edge}) to {top.name}")
    if move:
        # the database escapes brackets in instance names, the GDS name property does not
        pattern, distance = re.sub(r"\\(.)", r"\1", move[0]), int(move[1])
        named = [(str(inst.property(PROPERTY_NAME)), inst) for inst in top.each_inst()]
        if pattern.endswith("*"):
            found = sorted((item for item in named if item[0].startswith(pattern[:-1])), key=lambda item: item[0])[:1]
        else:
            found = [item for item in named if item[0] == pattern]
        if len(found) != 1:
            raise SystemExit(f"{source}: {len(found)} instances named {pattern} in {top.name}")
        name, inst = found[0]
        inst.transform(db.Trans(distance, 0))
        print(f"moved {name} ({inst.cell.name}) by {distance} database units in x")
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(
        description="compare two GDS files layer by layer; fails when a layer below Metal1 or a cell placement differs")
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("eco", nargs="?", help="GDS of the ECO")
    parser.add_argument("--report", help="report file of the comparison")
    parser.add_argument("--edit", metavar="COPY", help="write a faulty copy of the release GDS instead")
    parser.add_argument("--add-box", nargs=6, metavar=("LAYER", "DATATYPE", "LEFT", "BOTTOM", "RIGHT", "TOP"))
    parser.add_argument("--move-instance", nargs=2, metavar=("NAME", "DISTANCE"),
                        help="a NAME ending in * moves the first instance in name order that starts with it")
    args = parser.parse_args()
    if args.edit:
        edit(args.release, args.edit, args.add_box, args.move_instance)
        return 0
    if not args.eco or not args.report:
        parser.error("a comparison needs both GDS files and --report")
    for path in (args.release, args.eco):
        if not os.path.isfile(path):
            raise SystemExit(f"missing GDS {path}")
    return compare(args.release, args.eco, args.report)


if __name__ == "__main__":
    sys.exit(main())
