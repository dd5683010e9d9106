#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer, exactly, and names the layers that differ.

Each cell below the top is known by a digest of its own shapes and its instances, so the top's
own shapes and instances are all that can differ. The flattened layers are compared by XOR
within the boxes of those that do, which hold every difference.
"""

import argparse
import collections
import hashlib
import re
import sys
import time

import klayout.db as kdb


def layer_names(technology, properties):
    """Names of each layer and datatype in the kit's LEF/DEF layer map and in its layer properties."""
    mapped = {}
    text = open(technology).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        mapped.setdefault((int(layer), int(datatype)), name)
    kit = {}
    text = open(properties).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
        kit.setdefault((int(layer), int(datatype)), name)
    return mapped, kit


class Side:
    def __init__(self, path):
        started = time.time()
        self.path = path
        self.layout = kdb.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise SystemExit("gds_layers: FAIL, %s has %d top cells" % (path, len(tops)))
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.digest = {}
        self.counts = {}
        for index in self.layout.each_cell_bottom_up():
            if index != self.top.cell_index():
                self.read_cell(self.layout.cell(index))
        self.read_top()
        self.seconds = time.time() - started

    def read_cell(self, cell):
        lines = []
        counts = collections.Counter()
        for key, index in self.layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            counts[key] += shapes.size()
            lines += sorted("%d/%d %s" % (key + (shape.to_s(),)) for shape in shapes.each())
        children = collections.Counter()
        for instance in cell.each_inst():
            lines.append(self.instance_key(instance))
            children[instance.cell_index] += instance.size()
        for child, copies in children.items():
            for key, count in self.counts[child].items():
                counts[key] += count * copies
        self.digest[cell.cell_index()] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
        self.counts[cell.cell_index()] = counts

    def instance_key(self, instance):
        key = "%s %s" % (self.digest[instance.cell_index], instance.cplx_trans.to_s())
        if instance.is_regular_array():
            key += " %s %s %d %d" % (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
        return key

    # the top's own shapes by layer, and its instances, each as a count of equal keys
    def read_top(self):
        self.shapes = {}
        counts = collections.Counter()
        for key, index in self.layers.items():
            shapes = self.top.shapes(index)
            counts[key] += shapes.size()
            self.shapes[key] = collections.Counter(shape.to_s() for shape in shapes.each())
        self.instances = collections.Counter()
        self.cell_of = {}
        for instance in self.top.each_inst():
            key = self.instance_key(instance)
            self.instances[key] += 1
            self.cell_of[key] = instance.cell_index
            for key, count in self.counts[instance.cell_index].items():
                counts[key] += count * instance.size()
        self.counts[self.top.cell_index()] = counts

    # instances among keys whose cells hold shapes of one layer
    def instances_on(self, layer, keys):
        return sum(count for key, count in keys.items() if self.counts[self.cell_of[key]].get(layer))

    def flat_counts(self):
        return self.counts[self.top.cell_index()]

    def cells_by_name(self):
        return {self.layout.cell(index).name: self.digest[index]
                for index in self.digest if index != self.top.cell_index()}

    # boxes of the top's own shapes of one layer whose keys are in wanted
    def shape_boxes(self, key, wanted):
        boxes = []
        if key in self.layers and wanted:
            for shape in self.top.shapes(self.layers[key]).each():
                if shape.to_s() in wanted:
                    boxes.append(shape.bbox())
        return boxes

    # boxes on each layer of the top's instances whose keys are in wanted
    def instance_boxes(self, wanted):
        boxes = collections.defaultdict(list)
        if not wanted:
            return boxes
        for instance in self.top.each_inst():
            if self.instance_key(instance) in wanted:
                for key, count in self.counts[instance.cell_index].items():
                    if count:
                        boxes[key].append(instance.bbox(self.layers[key]))
        return boxes

    def flat(self, key, area):
        if key not in self.layers:
            return kdb.Region(), []
        iterator = kdb.RecursiveShapeIterator(self.layout, self.top, self.layers[key], area, True)
        region = kdb.Region(iterator) & area
        texts = sorted(text.to_s() for text in kdb.Texts(iterator).each())
        return region, texts


def allowed(key, names, patterns):
    return "%d/%d" % key in patterns or names.get(key) in patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology, with its LEF/DEF layer map")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ, by map name (M2, M2.PIN) or as layer/datatype (20/0)")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    started = time.time()
    names, kit = layer_names(args.technology, args.properties)
    base = Side(args.base)
    changed = Side(args.changed)
    if base.layout.dbu != changed.layout.dbu:
        print("gds_layers: FAIL, database units %g and %g" % (base.layout.dbu, changed.layout.dbu))
        return 1
    if base.top.name != changed.top.name:
        print("gds_layers: FAIL, top cells %s and %s" % (base.top.name, changed.top.name))
        return 1
    lines = ["%s: %s, read in %.0f s" % (label, side.path, side.seconds)
             for label, side in (("base", base), ("changed", changed))]

    # cells below the top
    base_cells = base.cells_by_name()
    changed_cells = changed.cells_by_name()
    common = sorted(set(base_cells) & set(changed_cells))
    altered = [name for name in common if base_cells[name] != changed_cells[name]]
    gone = sorted(set(base_cells) - set(changed_cells))
    new = sorted(set(changed_cells) - set(base_cells))
    lines.append("cells below %s: %d in both, %d of them changed%s; %d only in base%s; %d only in changed%s"
                 % (base.top.name, len(common), len(altered), (" (" + " ".join(altered[:6]) + ")") if altered else "",
                    len(gone), (" (" + " ".join(gone[:6]) + ")") if gone else "",
                    len(new), (" (" + " ".join(new[:6]) + ")") if new else ""))

    # the top's own shapes and instances that are not in both
    keys = sorted(set(base.layers) | set(changed.layers))
    only_base = {key: base.shapes.get(key, collections.Counter()) - changed.shapes.get(key, collections.Counter())
                 for key in keys}
    only_changed = {key: changed.shapes.get(key, collections.Counter()) - base.shapes.get(key, collections.Counter())
                    for key in keys}
    instances_base = base.instances - changed.instances
    instances_changed = changed.instances - base.instances
    lines.append("top instances: %d in base, %d in changed, %d only in base, %d only in changed"
                 % (sum(base.instances.values()), sum(changed.instances.values()),
                    sum(instances_base.values()), sum(instances_changed.values())))
    boxes_base = base.instance_boxes(set(instances_base))
    boxes_changed = changed.instance_boxes(set(instances_changed))

    # exact comparison of each layer where anything differs
    rows = [("layer", "name", "kit layer", "shapes_base", "shapes_changed", "top_shapes_-/+", "instances_-/+",
             "xor_polygons", "xor_um2", "differs", "allowed")]
    offending = []
    base_counts = base.flat_counts()
    changed_counts = changed.flat_counts()
    for key in keys:
        removed = sum(only_base[key].values())
        added = sum(only_changed[key].values())
        area = kdb.Region()
        for box in base.shape_boxes(key, set(only_base[key])) + changed.shape_boxes(key, set(only_changed[key])):
            area.insert(box)
        for box in boxes_base.get(key, []) + boxes_changed.get(key, []):
            area.insert(box)
        polygons = 0
        square_um = 0.0
        texts_differ = False
        if not area.is_empty():
            area.merge()
            region_base, texts_base = base.flat(key, area)
            region_changed, texts_changed = changed.flat(key, area)
            difference = region_base ^ region_changed
            polygons = difference.count()
            square_um = difference.area() * base.layout.dbu ** 2
            texts_differ = texts_base != texts_changed
        differs = polygons > 0 or texts_differ
        permitted = allowed(key, names, set(args.allow))
        if differs and not permitted:
            offending.append("%d/%d %s" % (key + (names.get(key, kit.get(key, "")),)))
        rows.append(("%d/%d" % key, names.get(key, "-"), kit.get(key, "-"), base_counts.get(key, 0),
                     changed_counts.get(key, 0), "%d/%d" % (removed, added),
                     "%d/%d" % (base.instances_on(key, instances_base), changed.instances_on(key, instances_changed)),
                     polygons, "%.4f" % square_um, ("yes" + (", labels" if texts_differ else "")) if differs else "no",
                     "yes" if permitted else "no"))

    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [""] + table + [""]
    lines.append("allowed to differ: %s" % (" ".join(args.allow) or "none"))
    if offending:
        lines.append("gds_layers: FAIL, layers outside the allowed list differ: %s (%.0f s)"
                     % (", ".join(offending), time.time() - started))
    else:
        lines.append("gds_layers: PASS, %d layers compared, %d differ, all of them allowed (%.0f s)"
                     % (len(keys), sum(1 for row in rows[1:] if row[9] != "no"), time.time() - started))
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if offending else 0


if __name__ == "__main__":
    sys.exit(main())
