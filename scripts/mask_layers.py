#!/usr/bin/env python3
# Mask layers that differ between two builds of a level

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from rst_table import list_table, plural

BASE_LAYERS = "well fin Gate Dummy GCut Active Nselect Pselect LIG LISD SDT SLVT LVT SRAMVT"
NOT_MASKS = {"BOUNDARY", "TEXT", "SRAMDRC", "DIEAREA"}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
CLASSES = ("base", "via", "metal", "other", "unknown")


class CheckError(Exception):
    pass


def note(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def layer_names(path):
    """Name and purpose of every layer/datatype that the layer properties and their technology file name."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{path} cannot be read: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        purpose = words[-1].lower() if words[-1].lower() in PURPOSES else ""
        names[(int(source[1]), int(source[2]))] = (" ".join(words[:-1] if purpose else words), purpose)
    if not names:
        raise CheckError(f"{path} names no layer")

    # The layer properties leave the die area unnamed, and the DEF layer map of the technology names it.
    technology = os.path.splitext(path)[0] + ".lyt"
    if os.path.exists(technology):
        with open(technology) as text:
            for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text.read()):
                base, _, suffix = name.partition(".")
                names.setdefault((int(layer), int(datatype)), (base, suffix.lower() or "drawing"))
    return names


def mask_class(name, purpose, base_layers):
    if name is None:
        return "unknown"
    if purpose != "drawing":
        return "other"
    if re.fullmatch(r"M\d+", name):
        return "metal"
    if re.fullmatch(r"V\d+", name):
        return "via"
    if name.lower() in base_layers:
        return "base"
    if name.upper() in NOT_MASKS:
        return "other"
    return "unknown"


class Build:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{path} cannot be read: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CheckError(f"{path} holds no cell {top_name}")
        self.cells = {self.layout.cell(index).name: self.layout.cell(index)
                      for index in [self.top.cell_index(), *self.top.called_cells()]}
        self.names = {cell.cell_index(): name for name, cell in self.cells.items()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.used = {key for key, index in self.layers.items()
                     if any(not cell.shapes(index).is_empty() for cell in self.cells.values())}

    def placement(self, instance):
        child = self.names[instance.cell_index]
        trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
        if instance.is_regular_array():
            return (child, trans, str(instance.a), str(instance.b), instance.na, instance.nb)
        return (child, trans)

    def placements(self, cell):
        return collections.Counter(self.placement(instance) for instance in cell.each_inst())

    def local(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return db.Region(), collections.Counter()
        shapes = cell.shapes(index)
        texts = collections.Counter()
        for shape in shapes.each(db.Shapes.STexts):
            text = shape.text
            texts[(text.string, text.x, text.y)] += 1
        return db.Region(shapes), texts

    def extent(self, cell, key):
        index = self.layers.get(key)
        return db.Box() if index is None else cell.bbox(index)

    def flat(self, key, clip):
        """Flattened shapes and texts of the top cell on a layer that touch the clip region."""
        index = self.layers.get(key)
        if index is None:
            return db.Region(), collections.Counter()
        region = db.Region(db.RecursiveShapeIterator(self.layout, self.top, index, clip, False))
        texts = collections.Counter()
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index, clip, False)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts[(text.string, text.x, text.y)] += 1
            iterator.next()
        return region, texts


class CellPair:
    """Placements of one cell definition that only one build has, and the children placed alike in both."""

    def __init__(self, frozen, eco, name):
        frozen_cell, eco_cell = frozen.cells[name], eco.cells[name]
        frozen_counts, eco_counts = frozen.placements(frozen_cell), eco.placements(eco_cell)
        self.only = {"frozen": frozen_counts - eco_counts, "eco": eco_counts - frozen_counts}
        self.matched = frozen_counts & eco_counts
        self.arrays = {"frozen": [], "eco": []}
        for label, build, cell in (("frozen", frozen, frozen_cell), ("eco", eco, eco_cell)):
            left = collections.Counter(self.only[label])
            if not left:
                continue
            for instance in cell.each_inst():
                placement = build.placement(instance)
                if left[placement] > 0:
                    left[placement] -= 1
                    self.arrays[label].append((placement[0], instance.cell_inst))
        self.children = {placement[0] for placement in self.matched}


class Comparison:
    def __init__(self, frozen, eco):
        self.frozen = frozen
        self.eco = eco
        self.builds = {"frozen": frozen, "eco": eco}
        self.pairs = {}
        self.regions = {}
        self.own_changes = collections.defaultdict(set)

    def pair(self, name):
        if name not in self.pairs:
            self.pairs[name] = CellPair(self.frozen, self.eco, name)
        return self.pairs[name]

    def matched_arrays(self, parent, child):
        """Placements of a child in a parent cell that both builds have, taken from the frozen build."""
        pair = self.pair(parent)
        left = collections.Counter({placement: count for placement, count in pair.matched.items()
                                    if placement[0] == child})
        parent_index = self.frozen.cells[parent].cell_index()
        for parent_instance in self.frozen.cells[child].each_parent_inst():
            if parent_instance.parent_cell_index() != parent_index:
                continue
            instance = parent_instance.child_inst()
            placement = self.frozen.placement(instance)
            if left[placement] > 0:
                left[placement] -= 1
                yield instance.cell_inst

    def difference(self, name, key):
        """Region of a cell, in its own coordinates, outside which both builds flatten to equal shapes on a layer."""
        if (name, key) in self.regions:
            return self.regions[(name, key)]
        frozen_cell, eco_cell = self.frozen.cells[name], self.eco.cells[name]
        region = db.Region()
        if not self.frozen.extent(frozen_cell, key).empty() or not self.eco.extent(eco_cell, key).empty():
            # compare the cell's own shapes and texts
            frozen_region, frozen_texts = self.frozen.local(frozen_cell, key)
            eco_region, eco_texts = self.eco.local(eco_cell, key)
            own = frozen_region ^ eco_region
            for string, x, y in (frozen_texts - eco_texts) + (eco_texts - frozen_texts):
                own.insert(db.Box(x, y, x, y).enlarged(1, 1))
            if not own.is_empty():
                self.own_changes[name].add(key)
            region += own

            # add the placements that only one build has
            pair = self.pair(name)
            for label, build in self.builds.items():
                for child, array in pair.arrays[label]:
                    box = build.extent(build.cells[child], key)
                    if box.empty():
                        continue
                    for trans in array.each_cplx_trans():
                        region.insert(box.transformed(trans).enlarged(1, 1))

            # add the children placed alike whose contents differ
            for child in sorted(pair.children):
                inner = self.difference(child, key)
                if inner.is_empty():
                    continue
                for array in self.matched_arrays(name, child):
                    for trans in array.each_cplx_trans():
                        region += inner.transformed(trans)
        region.merge()
        self.regions[(name, key)] = region
        return region




def place(array, dbu):
    trans = array.cplx_trans
    mirror = " mirrored" if trans.is_mirror() else ""
    return f"{trans.disp.x * dbu:.3f} {trans.disp.y * dbu:.3f} um, {trans.angle:g} degrees{mirror}"


def layer_label(names, key):
    name, purpose = names.get(key, (None, None))
    if name is None:
        return f"{key[0]}/{key[1]}"
    return name if purpose in ("drawing", "") else f"{name} {purpose}"


def compare_layers(frozen, eco, comparison, keys, names, base_layers, top):
    dbu = frozen.layout.dbu

    # find where each layer can differ, cell definition by cell definition
    regions = {}
    for key in keys:
        regions[key] = comparison.difference(top, key)
        if not regions[key].is_empty():
            note(f"{layer_label(names, key)} ({key[0]}/{key[1]}): cells differ over "
                 f"{regions[key].area() * dbu * dbu:.3f} um2, flattening that area")

    # compare the flattened shapes within those areas
    results = {}
    for key in keys:
        name, purpose = names.get(key, (None, None))
        label = layer_label(names, key)
        kind = mask_class(name, purpose, base_layers)
        clip = regions[key]
        area, shapes, texts = 0.0, 0, 0
        if not clip.is_empty():
            frozen_region, frozen_texts = frozen.flat(key, clip)
            eco_region, eco_texts = eco.flat(key, clip)
            xor = (frozen_region ^ eco_region) & clip
            area = xor.area() * dbu * dbu
            shapes = xor.count()
            texts = sum(((frozen_texts - eco_texts) + (eco_texts - frozen_texts)).values())
        differs = shapes > 0 or texts > 0
        if clip.is_empty():
            how = "no, cells equal"
        elif differs:
            how = "yes"
        else:
            how = "no, flattened shapes equal"
        count = plural(shapes, "shape") + (f", {plural(texts, 'text')}" if texts else "")
        results[key] = {"label": label, "class": kind, "differs": differs, "how": how, "area": area, "count": count}
        note(f"{label:<14} {key[0]:>3}/{key[1]:<3} {kind:<7} {how}"
             + (f", XOR {area:.4f} um2, {count}" if differs else ""))
    return results


def placement_rows(comparison, dbu):
    rows, details = [], []
    for name in sorted(comparison.pairs):
        pair = comparison.pairs[name]
        masters = collections.defaultdict(lambda: [0, 0])
        for column, label in enumerate(("frozen", "eco")):
            for placement, count in pair.only[label].items():
                masters[placement[0]][column] += count
        if not masters:
            continue
        for master, (only_frozen, only_eco) in sorted(masters.items(), key=lambda item: (-sum(item[1]), item[0])):
            rows.append([f"``{name}``", f"``{master}``", f"{only_frozen:,}", f"{only_eco:,}"])
        note(f"{name}: {plural(sum(pair.only['frozen'].values()), 'placement')} only in the frozen build, "
             f"{sum(pair.only['eco'].values()):,} only in the ECO build")
        total = sum(len(pair.arrays[label]) for label in pair.arrays)
        for label, build in (("frozen", "frozen"), ("eco", "ECO")):
            for child, array in pair.arrays[label][:3]:
                note(f"  only in the {build} build: {child} at {place(array, dbu)}")
            if total <= 20:
                details += [f"- ``{name}`` places ``{child}`` at {place(array, dbu)} in the {build} build only"
                            for child, array in pair.arrays[label]]
    return rows, details


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose flattened shapes differ between the "
                                     "frozen and the ECO build of a level, and fail when a base layer differs.")
    parser.add_argument("--frozen", required=True, help="GDS of the frozen build")
    parser.add_argument("--eco", required=True, help="GDS of the ECO build")
    parser.add_argument("--top", required=True, help="top cell of the level")
    parser.add_argument("--out", required=True, help="report (reStructuredText)")
    parser.add_argument("--layer-names", help="KLayout layer properties of the kit "
                        "(default $PLATFORM_DIR/KLayout/asap7.lyp)")
    parser.add_argument("--base", default=BASE_LAYERS, help=f"names of the base layers (default: {BASE_LAYERS})")
    options = parser.parse_args()
    started = time.time()
    if os.path.exists(options.out):
        os.remove(options.out)
    base_names = options.base.replace(",", " ").split()
    base_layers = {name.lower() for name in base_names}

    # read the layer names and both builds
    try:
        layer_file = options.layer_names
        if layer_file is None:
            if not os.environ.get("PLATFORM_DIR"):
                raise CheckError("no --layer-names and no PLATFORM_DIR")
            layer_file = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")
        names = layer_names(layer_file)
        note(f"read {len(names)} layer names from {layer_file}")
        builds = []
        for label, path in (("frozen", options.frozen), ("ECO", options.eco)):
            build = Build(path, options.top)
            note(f"read the {label} build {path}: {len(build.cells)} cells under {options.top}, "
                 f"{len(build.used)} layers with shapes, {build.top.child_instances():,} placements in the top cell")
            builds.append(build)
        frozen, eco = builds
        if abs(frozen.layout.dbu - eco.layout.dbu) > 1e-12:
            raise CheckError(f"database units differ: {frozen.layout.dbu} um and {eco.layout.dbu} um")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2

    # compare every layer and the placements
    comparison = Comparison(frozen, eco)
    keys = sorted(frozen.used | eco.used)
    try:
        results = compare_layers(frozen, eco, comparison, keys, names, base_layers, options.top)
    except (RuntimeError, MemoryError) as error:
        print(f"FAIL: the comparison stopped: {error}")
        return 2
    placements, placement_details = placement_rows(comparison, frozen.layout.dbu)

    # give the verdict
    differing = {kind: [results[key]["label"] for key in keys
                        if results[key]["class"] == kind and results[key]["differs"]] for kind in CLASSES}
    masks = differing["base"] + differing["metal"] + differing["via"]
    if not any(differing.values()):
        verdict = f"MASKS {options.top}: no layer differs"
    elif not masks:
        verdict = f"MASKS {options.top}: no mask differs"
    elif differing["base"] or differing["unknown"]:
        verdict = f"MASKS {options.top}: {' '.join(masks)}"
    else:
        verdict = f"MASKS {options.top}: metal and via only: {' '.join(masks)}"
    others = differing["other"]
    failures = []
    if differing["base"]:
        failures.append(f"base layers differ: {' '.join(differing['base'])}")
    if differing["unknown"]:
        failures.append(f"layers that the layer names leave out differ: {' '.join(differing['unknown'])}")

    # write the report
    title = f"Mask layers of {options.top}"
    lines = [title, "=" * len(title), "",
             f"The frozen build is ``{options.frozen}`` (sha256 ``{sha256(options.frozen)}``) and the ECO build "
             f"``{options.eco}`` (sha256 ``{sha256(options.eco)}``). Both are compared below the cell "
             f"``{options.top}``, on every layer that either build draws there.", "",
             "Base layers are " + ", ".join(base_names) + ". Metal layers are M1 to M9 and via layers V0 to V9. "
             "V0, the contact from LIG and LISD up to M1, is counted with the vias. Pin, label, net and blockage "
             "purposes, the cell boundary, the text layer, the SRAM marker and the die area are no masks "
             "(class other). A layer that the kit's layer names leave out is of class unknown, and fails like a "
             "base layer when it differs.", "",
             f"{verdict}."]
    if others:
        lines.append(f"Layers that are no masks and differ: {', '.join(others)}.")
    lines.append("")
    for failure in failures:
        lines += [f"FAIL: {failure}.", ""]
    rows = [[result["label"], f"{key[0]}/{key[1]}", result["class"], result["how"], f"{result['area']:.4f}",
             result["count"]] for key, result in results.items()]
    lines += list_table(["Layer", "Layer/datatype", "Class", "Differs", "XOR area (um2)", "XOR count"], rows,
                        "18 14 10 24 14 20")
    lines += ["", "A layer whose cell definitions and placements are equal in both builds is not flattened "
              "(cells equal). On every other layer the flattened shapes are compared by an exclusive OR within "
              "the area where the cells differ.", ""]
    if placements:
        lines += ["Placements that only one build has, by parent cell and placed cell:", ""]
        lines += list_table(["Parent cell", "Placed cell", "Only frozen", "Only ECO"], placements, "30 40 15 15")
        lines.append("")
        if placement_details:
            lines += placement_details + [""]
    else:
        lines += ["Every cell definition places the same cells at the same places in both builds.", ""]
    if comparison.own_changes:
        lines += ["Cell definitions whose own shapes differ: " + ", ".join(
            f"``{name}`` ({' '.join(layer_label(names, key) for key in sorted(changed))})"
            for name, changed in sorted(comparison.own_changes.items())) + ".", ""]
    for label, build, other in (("frozen", frozen, eco), ("ECO", eco, frozen)):
        cells = sorted(set(build.cells) - set(other.cells))
        if cells:
            lines += [f"Cells only in the {label} build: " + ", ".join(f"``{cell}``" for cell in cells) + ".", ""]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    note(f"wrote {options.out} in {time.time() - started:.0f} s")

    print(verdict)
    if others:
        print(f"no masks, differing: {' '.join(others)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
