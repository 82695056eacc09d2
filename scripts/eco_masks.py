#!/usr/bin/env python3
"""Mask layers changed by a routed ECO"""

import argparse
import glob
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METHOD = ("hierarchical: cells of the same name are compared by their own shapes on each layer (XOR of the "
          "merged polygons, texts by string and place), and the instances of each cell by child cell, "
          "transformation and array. An instance that is added, removed or moved counts on every layer that "
          "its cell's hierarchy holds.")

# Instance changes listed for each cell
LISTED = 40


def kit_layer_names():
    """Kit name of each layer and datatype, from the kit's layer properties."""
    root = os.environ.get('PDK_ROOT')
    if not root:
        raise RuntimeError('PDK_ROOT is not set')
    files = sorted(glob.glob(os.path.join(root, 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', '*.lyp')))
    if not files:
        raise RuntimeError(f"no layer properties under {root}/ihp-sg13g2/libs.tech/klayout/tech")
    names = {}
    for path in files:
        for entry in ElementTree.parse(path).getroot().iter('properties'):
            name = entry.findtext('name')
            source = (entry.findtext('source') or '').split('@')[0].strip()
            layer, separator, datatype = source.partition('/')
            if name and separator and layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise RuntimeError(f"no layers in {', '.join(files)}")
    return names, files


def read_layout(path):
    began = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = sorted(cell.name for cell in layout.top_cells())
    print(f"eco masks: read {path}: {layout.cells()} cells, top {' '.join(tops)}, "
          f"{time.time() - began:.1f} s", flush=True)
    return layout, tops


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def hierarchy_layers(layout, cell, keys, cache):
    """Layers on which a cell or any cell below it has shapes."""
    if cell.cell_index() not in cache:
        cache[cell.cell_index()] = {key for key, index in keys.items() if not cell.bbox(index).empty()}
    return cache[cell.cell_index()]


def instances(layout, cell):
    """Instances of a cell by child name, transformation and array."""
    found = Counter()
    for instance in cell.each_inst():
        array = None
        if instance.is_regular_array():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb)
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return found


def texts(shapes):
    return Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


class Difference:
    def __init__(self):
        self.polygons = 0
        self.area = 0.0
        self.texts = 0
        self.instances = 0
        self.cells = set()


def compare(old, new, say):
    """Differences of each layer between two layouts."""
    if abs(old.dbu - new.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {old.dbu} and {new.dbu}")
    old_keys, new_keys = layer_indexes(old), layer_indexes(new)
    keys = sorted(set(old_keys) | set(new_keys))
    differences = {}
    caches = ({}, {})

    def difference(key):
        return differences.setdefault(key, Difference())

    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    only_old = sorted(set(old_cells) - set(new_cells))
    only_new = sorted(set(new_cells) - set(old_cells))
    common = sorted(set(old_cells) & set(new_cells))
    say(f"{len(common)} cells in both, {len(only_old)} only in the old, {len(only_new)} only in the new")
    for name in only_old:
        say(f"cell {name} is only in the old layout")
    for name in only_new:
        say(f"cell {name} is only in the new layout")

    # Compare the own shapes of each common cell
    for name in common:
        began = time.time()
        old_cell, new_cell = old_cells[name], new_cells[name]
        changed = []
        for key in keys:
            old_shapes = old_cell.shapes(old_keys[key]) if key in old_keys else None
            new_shapes = new_cell.shapes(new_keys[key]) if key in new_keys else None
            old_empty = old_shapes is None or old_shapes.is_empty()
            new_empty = new_shapes is None or new_shapes.is_empty()
            if old_empty and new_empty:
                continue
            old_region = db.Region() if old_empty else db.Region(old_shapes)
            new_region = db.Region() if new_empty else db.Region(new_shapes)
            xor = old_region ^ new_region
            old_texts = Counter() if old_empty else texts(old_shapes)
            new_texts = Counter() if new_empty else texts(new_shapes)
            text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
            if xor.is_empty() and not text_changes:
                continue
            entry = difference(key)
            entry.polygons += xor.count()
            entry.area += xor.area() * old.dbu * old.dbu
            entry.texts += text_changes
            entry.cells.add(name)
            changed.append(f"{key[0]}/{key[1]}")
        if changed or time.time() - began > 1:
            state = f"differ on {' '.join(changed)}" if changed else 'equal'
            say(f"cell {name}: own shapes {state} ({time.time() - began:.1f} s)")

        # Compare the instances, and charge each changed one to its cell's layers
        old_instances, new_instances = instances(old, old_cell), instances(new, new_cell)
        if old_instances == new_instances:
            continue
        removed = old_instances - new_instances
        added = new_instances - old_instances
        say(f"cell {name}: {sum(removed.values())} instances removed or moved from, "
              f"{sum(added.values())} added or moved to")
        for changes, layout, cells, layer_keys, cache in ((removed, old, old_cells, old_keys, caches[0]),
                                                          (added, new, new_cells, new_keys, caches[1])):
            for number, ((child, trans, array), count) in enumerate(sorted(changes.items())):
                if number < LISTED:
                    say(f"  {'removed' if changes is removed else 'added'} {child} {trans}"
                          f"{' array ' + str(array) if array else ''} x{count}")
                elif number == LISTED:
                    say(f"  and {len(changes) - LISTED} more")
                for key in hierarchy_layers(layout, cells[child], layer_keys, cache):
                    entry = difference(key)
                    entry.instances += count
                    entry.cells.add(name)
    return differences


def allowed(key, name, allow):
    """Whether a layer matches an allowed kit layer name, a full kit name or a number pair."""
    base = name.split('.')[0] if name else None
    return bool({base, name, f"{key[0]}/{key[1]}"} & set(allow))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='released GDS')
    parser.add_argument('--new', required=True, help='GDS after the ECO')
    parser.add_argument('--allow', nargs='+', default=[],
                        help='layers that may differ: kit layer names (all datatypes), NAME.PURPOSE or L/D')
    parser.add_argument('--report', help='file that takes the mask list')
    args = parser.parse_args()

    began = time.time()
    lines = []

    def say(text):
        print(f"eco masks: {text}", flush=True)
        lines.append(text)

    def finish(ok):
        say(f"verdict: {'PASS' if ok else 'FAIL'} ({time.time() - began:.1f} s)")
        if args.report:
            with open(args.report, 'w') as stream:
                stream.write('\n'.join(lines) + '\n')
        sys.exit(0 if ok else 1)

    say(f"old {args.old}")
    say(f"new {args.new}")
    say(f"method {METHOD}")
    say(f"allowed layers: {' '.join(args.allow) or 'none'}")
    try:
        names, files = kit_layer_names()
        say(f"kit layer names from {' '.join(files)}")
        old, old_tops = read_layout(args.old)
        new, new_tops = read_layout(args.new)
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        say(f"cannot run: {error}")
        finish(False)

    if old_tops != new_tops or not old_tops:
        say(f"top cells differ: old {' '.join(old_tops) or 'none'}, new {' '.join(new_tops) or 'none'}: FAIL")
        finish(False)
    say(f"top cell {' '.join(old_tops)} in both")

    try:
        differences = compare(old, new, say)
    except RuntimeError as error:
        say(f"cannot compare: {error}")
        finish(False)

    # List every layer that differs
    ok = True
    for key in sorted(differences):
        entry = differences[key]
        name = names.get(key)
        fits = allowed(key, name, args.allow)
        ok = ok and fits
        say(f"layer {name or 'not in the kit'} ({key[0]}/{key[1]}): {entry.polygons} XOR polygons, "
            f"{entry.area:.4f} um2, {entry.texts} texts, {entry.instances} instances, "
            f"in {' '.join(sorted(entry.cells))}: {'allowed' if fits else 'NOT ALLOWED'}")
    refused = sum(1 for key in differences if not allowed(key, names.get(key), args.allow))
    say(f"layers that differ: {len(differences)}, not allowed: {refused}")
    finish(ok)


if __name__ == '__main__':
    main()
