#!/usr/bin/env python3
"""Compare two GDS files layer by layer, flattened from the top cell, and fail
when a layer outside the router's signal layers differs."""
import argparse
import collections
import re
import sys
import time

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_map(tech):
    technology = db.Technology()
    technology.load(tech)
    # the options own the map, so they are kept alive while it is read
    options = technology.load_layout_options
    config = options.lefdef_config
    names = {}
    for line in config.layer_map.to_string().splitlines():
        found = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if found:
            names[(int(found.group(2)), int(found.group(3)))] = found.group(1)
    if not names:
        fail(f"{tech} holds no layer map")
    return names


# metals of the range and the vias below them: M2-M7 gives M2 to M7 and V1 to V6
def signal_layers(text, names):
    found = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not found or int(found.group(1)) < 2 or int(found.group(1)) > int(found.group(2)):
        fail(f"signal layers {text!r} are not a range such as M2-M7")
    low, high = int(found.group(1)), int(found.group(2))
    wanted = [f"M{n}" for n in range(low, high + 1)] + [f"V{n}" for n in range(low - 1, high)]
    keys = {name: key for key, name in names.items()}
    missing = [name for name in wanted if name not in keys]
    if missing:
        fail(f"the layer map has no {', '.join(missing)}")
    return {keys[name] for name in wanted}


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return layout, tops[0], indexes


def instance_key(instance):
    key = (instance.cell.name, str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def instances(cell):
    return collections.Counter(instance_key(instance) for instance in cell.each_inst())


def cell_shapes(layout, cell, indexes):
    shapes = {}
    for key, index in indexes.items():
        found = cell.shapes(index)
        if not found.is_empty():
            shapes[key] = sorted(str(shape) for shape in found.each())
    return shapes


# Layers on which a cell of the same name differs, below the top cell. These
# are compared as whole layers, because each instance of the cell may differ.
def changed_cell_layers(before, after):
    changed = set()
    names = {cell.name for cell in before[0].each_cell()} & {cell.name for cell in after[0].each_cell()}
    for name in names - {before[1].name, after[1].name}:
        cell_before, cell_after = before[0].cell(name), after[0].cell(name)
        shapes_before = cell_shapes(before[0], cell_before, before[2])
        shapes_after = cell_shapes(after[0], cell_after, after[2])
        for key in set(shapes_before) | set(shapes_after):
            if shapes_before.get(key) != shapes_after.get(key):
                changed.add(key)
        if instances(cell_before) != instances(cell_after):
            changed |= set(before[2]) | set(after[2])
    return changed


# boxes of the top cell's instances that only one side has
def moved_instances(before, after):
    count_before, count_after = instances(before[1]), instances(after[1])
    only_before, only_after = count_before - count_after, count_after - count_before
    totals = sum(only_before.values()), sum(only_after.values())
    area = db.Region()
    for side, only in ((before, only_before), (after, only_after)):
        for instance in side[1].each_inst():
            key = instance_key(instance)
            if only.get(key, 0) > 0:
                only[key] -= 1
                area.insert(instance.bbox())
    return area, *totals


def shapes_within(side, key, area):
    layout, top, indexes = side
    if key not in indexes:
        return db.Region(), collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, top, indexes[key], area, False)
    polygons = db.Region(iterator) & area
    texts = collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, top, indexes[key], area, False)
    iterator.shape_flags = db.Shapes.STexts
    iterator.min_depth = 1
    while not iterator.at_end():
        texts[str(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return polygons, texts


def own_shapes(side, key):
    layout, top, indexes = side
    if key not in indexes:
        return db.Region(), collections.Counter()
    shapes = top.shapes(indexes[key])
    texts = collections.Counter(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts


def whole_layer(side, key, store):
    layout, top, indexes = side
    if key not in indexes:
        return db.Region(), collections.Counter()
    texts = collections.Counter()
    iterator = top.begin_shapes_rec(indexes[key])
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        texts[str(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return db.Region(top.begin_shapes_rec(indexes[key]), store), texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--signal-layers", required=True, help="the router's metals, such as M2-M7")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file for the table and the verdict")
    args = parser.parse_args()
    started = time.time()

    names = layer_map(args.tech)
    free = signal_layers(args.signal_layers, names)
    before, after = load(args.before), load(args.after)
    if before[0].dbu != after[0].dbu:
        fail(f"database units differ: {before[0].dbu} and {after[0].dbu} um")
    dbu = before[0].dbu

    changed_cells = changed_cell_layers(before, after)
    moved, moved_before, moved_after = moved_instances(before, after)
    store = db.DeepShapeStore()
    store.threads = args.threads

    # Where no cell below the top differs on a layer, the flattened layers can
    # differ only over the top cell's own differences and the instances that
    # one side alone has, so only that area is flattened and compared.
    lines = []
    held = []
    differing = 0
    for key in sorted(set(before[2]) | set(after[2])):
        if key in changed_cells:
            polygons_before, texts_before = whole_layer(before, key, store)
            polygons_after, texts_after = whole_layer(after, key, store)
            xor = (polygons_before ^ polygons_after).flatten().merged()
            scope = "whole"
        else:
            own_before, top_texts_before = own_shapes(before, key)
            own_after, top_texts_after = own_shapes(after, key)
            area = ((own_before ^ own_after) + moved).merged()
            xor = db.Region()
            texts_before, texts_after = top_texts_before, top_texts_after
            if not area.is_empty():
                polygons_before, below_before = shapes_within(before, key, area)
                polygons_after, below_after = shapes_within(after, key, area)
                xor = polygons_before ^ polygons_after
                texts_before = top_texts_before + below_before
                texts_after = top_texts_after + below_after
            scope = "local"
        text_changes = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        name = names.get(key, "-")
        kind = "signal" if key in free else "held"
        if xor.is_empty() and text_changes == 0:
            result = "same"
        else:
            differing += 1
            parts = []
            if not xor.is_empty():
                count = xor.count()
                parts.append(f"{count} {'polygon' if count == 1 else 'polygons'} of {xor.area() * dbu * dbu:.4f} um2")
            if text_changes:
                parts.append(f"{text_changes} {'text' if text_changes == 1 else 'texts'}")
            result = "differs: " + ", ".join(parts)
            if kind == "held":
                held.append(f"{key[0]}/{key[1]}" + ("" if name == "-" else f" ({name})"))
        lines.append(f"{key[0]:>3}/{key[1]:<3} {name:<9} {kind:<6} {scope:<5} {result}")

    header = [
        f"mask layers of {args.after} against {args.before}, flattened from {before[1].name} and {after[1].name}",
        f"signal layers {args.signal_layers}: {', '.join(names[key] for key in sorted(free))}; every other layer is held",
        f"top-cell instances in one file only: {moved_before} before, {moved_after} after; "
        f"layers of cells that differ: {len(changed_cells)}",
        f"{'layer':<7} {'name':<9} {'class':<6} {'scope':<5} result",
    ]
    if held:
        verdict = f"FAIL {len(held)} held layers differ: {', '.join(held)}"
    elif differing:
        verdict = f"ok   {differing} of {len(lines)} layers differ, all of them signal layers"
    else:
        verdict = f"ok   no layer of {len(lines)} differs"
    text = "\n".join(header + lines + [f"time: {time.time() - started:.0f} s", verdict])
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if held else 0)


if __name__ == "__main__":
    main()
