#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers that a metal-only change may touch. V0 lies below M1 and belongs to the cells.
MASK_LAYER = re.compile(r"^(M[1-9]|V[1-9])$")
WINDOW_MARGIN_UM = 0.5


def layer_names(path):
    """Layer and datatype to the kit's name and purpose, from KLayout's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        words = name.split()
        if not match or len(words) < 4:
            continue
        names[(int(match.group(1)), int(match.group(2)))] = (words[3], " ".join(words[4:]))
    return names


def read(path, top_name, faults):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        faults.append(f"cannot read {path}: {error}")
        return None, None
    top = layout.cell(top_name)
    if top is None:
        faults.append(f"{path} has no cell {top_name}")
        return None, None
    return layout, top


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def cell_layers(layout):
    """Cell name to the layers that it or its children draw on."""
    keys = {index: key for key, index in layer_keys(layout).items()}
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = {keys[index] for index in keys if not cell.shapes(index).is_empty()}
    drawn = {}
    for index in layout.each_cell_bottom_up():
        layers = set(own[index])
        for child in layout.cell(index).each_child_cell():
            layers |= drawn[child]
        drawn[index] = layers
    return {layout.cell(index).name: layers for index, layers in drawn.items()}


def cell_content(layout, cell):
    """The shapes of a cell by layer and its instances, in a form that compares."""
    content = {}
    for key, index in layer_keys(layout).items():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            content[key] = shapes
    content["instances"] = sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}"
                                  for inst in cell.each_inst())
    return content


def place_of(inst):
    """Where an instance stands, in a form that compares."""
    if inst.is_complex():
        place = str(inst.dcplx_trans)
    else:
        trans = inst.trans
        place = (trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())
    if inst.is_regular_array():
        place = (place, str(inst.a), str(inst.b), inst.na, inst.nb)
    return place


def placements(layout, top, placed_cells):
    """Instances of the top cell, split into placed cells and vias, each as a count of (cell, place)."""
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    cells = Counter()
    vias = Counter()
    for inst in top.each_inst():
        name = names[inst.cell_index]
        (cells if name in placed_cells else vias)[(name, place_of(inst))] += 1
    return cells, vias


def instance_boxes(layout, top, changed, redrawn):
    """Boxes of the changed instances and of every instance of a cell whose layout changed."""
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    wanted = {name for name, _ in changed}
    boxes = []
    for inst in top.each_inst():
        name = names[inst.cell_index]
        if name in redrawn or (name in wanted and (name, place_of(inst)) in changed):
            boxes.append(inst.bbox())
    return boxes


def describe(place):
    if isinstance(place, str):
        return place
    if isinstance(place[0], tuple):
        return f"{describe(place[0])} in an array {place[3]} by {place[4]}"
    x, y, rotation, mirror = place
    return f"({x}, {y}) dbu, {'mirrored, ' if mirror else ''}turned {90 * rotation} degrees"


def main():
    parser = argparse.ArgumentParser(description="Mask layers on which two GDS files of one block differ.")
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--eco", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    args = parser.parse_args()

    faults = []
    names = layer_names(args.layers)
    mask_names = sorted({name for name, _ in names.values() if MASK_LAYER.match(name)})
    if len(mask_names) != 18:
        print(f"FAIL {args.layers} names {len(mask_names)} of the layers M1 to M9 and V1 to V9")
        return 1

    base, base_top = read(args.base, args.top, faults)
    eco, eco_top = read(args.eco, args.top, faults)
    if not faults and abs(base.dbu - eco.dbu) > 1e-12:
        faults.append(f"database units differ: {base.dbu} and {eco.dbu} um")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    def label(key):
        name, purpose = names.get(key, (f"{key[0]}/{key[1]}", ""))
        return name, purpose

    def is_mask(key):
        return bool(MASK_LAYER.match(label(key)[0]))

    # CELL LAYOUTS
    # A cell drawn on any layer besides metal and vias, or on none (a macro kept empty), is a placed cell.
    # The rest are the vias of the routing.
    base_drawn = cell_layers(base)
    eco_drawn = cell_layers(eco)
    placed_cells = set()
    for drawn in (base_drawn, eco_drawn):
        for name, layers in drawn.items():
            if name != args.top and (not layers or any(not is_mask(key) for key in layers)):
                placed_cells.add(name)

    changed_cells = []
    redrawn = set()
    for name in sorted(set(base_drawn) | set(eco_drawn)):
        if name == args.top:
            continue
        if name not in base_drawn or name not in eco_drawn:
            if name in placed_cells:
                changed_cells.append(f"{name} is only in the {'ECO' if name in eco_drawn else 'base'}")
            continue
        before = cell_content(base, base.cell(name))
        after = cell_content(eco, eco.cell(name))
        if before != after:
            redrawn.add(name)
            keys = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
            layers = ", ".join(key if isinstance(key, str) else label(key)[0] for key in keys)
            changed_cells.append(f"layout of {name} differs on {layers}")
    for change in changed_cells:
        faults.append(f"cell {change}")

    # PLACEMENT
    base_cells, base_vias = placements(base, base_top, placed_cells)
    eco_cells, eco_vias = placements(eco, eco_top, placed_cells)
    removed = base_cells - eco_cells
    added = eco_cells - base_cells
    for (name, place), count in sorted(removed.items()):
        faults.append(f"placed cell {name} at {describe(place)} is gone{f' ({count} times)' if count > 1 else ''}")
    for (name, place), count in sorted(added.items()):
        faults.append(f"placed cell {name} at {describe(place)} is new{f' ({count} times)' if count > 1 else ''}")
    via_changes = (base_vias - eco_vias) + (eco_vias - base_vias)

    # LAYERS
    # Shapes drawn in the top cell are compared flat on every layer. Where they or the instances differ,
    # every layer is then compared flat inside those windows, cells included, for the area of the change.
    keys = sorted(set(layer_keys(base)) | set(layer_keys(eco)))
    windows = db.Region()
    own_texts = {}
    for key in keys:
        before = db.Region()
        after = db.Region()
        texts = []
        for layout, top, region in ((base, base_top, before), (eco, eco_top, after)):
            index = layer_keys(layout).get(key)
            if index is None:
                texts.append([])
                continue
            region.insert(top.shapes(index))
            texts.append(sorted(str(shape.text) for shape in top.shapes(index).each(db.Shapes.STexts)))
        windows.insert((before ^ after).extents())
        if texts[0] != texts[1]:
            own_texts[key] = len(set(texts[0]) ^ set(texts[1]))
            for layout, top in ((base, base_top), (eco, eco_top)):
                index = layer_keys(layout).get(key)
                if index is None:
                    continue
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    windows.insert(shape.bbox)
    for layout, top, changed in ((base, base_top, removed + (base_vias - eco_vias)),
                                 (eco, eco_top, added + (eco_vias - base_vias))):
        for box in instance_boxes(layout, top, changed, redrawn):
            windows.insert(box)
    margin = round(WINDOW_MARGIN_UM / base.dbu)
    windows = windows.sized(margin).merged()

    rows = []
    for key in keys:
        results = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layer_keys(layout).get(key)
            region = db.Region()
            if index is not None and not windows.is_empty():
                shapes = db.RecursiveShapeIterator(layout, top, index, windows, False)
                region = db.Region(shapes) & windows
            results.append(region)
        xor = results[0] ^ results[1]
        if xor.is_empty() and key not in own_texts:
            continue
        name, purpose = label(key)
        area = xor.area() * base.dbu * base.dbu
        rows.append((name, purpose, key, "metal" if is_mask(key) else "base", xor.count(), area,
                     own_texts.get(key, 0)))
        if not is_mask(key):
            faults.append(f"base layer {name} {purpose} ({key[0]}/{key[1]}) differs: "
                          f"{xor.count()} shapes, {area:.4f} um2 of XOR")

    # REPORT
    lines = ["Mask layers of the metal-only ECO", "=" * 33, "",
             f"Base {args.base} against ECO {args.eco}, top cell {args.top}, on {len(keys)} layers "
             f"and {len(placed_cells)} cell layouts, written by scripts/gds_layers.py.", ""]
    if rows:
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Layer", "     - Purpose", "     - GDS", "     - Class", "     - XOR shapes",
                  "     - XOR area (um2)", "     - Labels changed"]
        for name, purpose, key, kind, count, area, labels in rows:
            lines += [f"   * - {name}", f"     - {purpose or '-'}", f"     - {key[0]}/{key[1]}", f"     - {kind}",
                      f"     - {count}", f"     - {area:.4f}", f"     - {labels}"]
    else:
        lines.append("No layer differs.")
    lines += ["", f"Placed cells: {sum(base_cells.values())} in the base, {sum(eco_cells.values())} in the ECO, "
              f"{sum(removed.values())} gone and {sum(added.values())} new. "
              f"Via instances changed: {sum(via_changes.values())}. Cell layouts changed: {len(changed_cells)}.", ""]
    if faults:
        lines += ["Faults:", ""] + [f"- {fault}" for fault in faults[:50]]
        if len(faults) > 50:
            lines.append(f"- and {len(faults) - 50} more")
    else:
        lines.append("Only metal and via layers differ.")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")

    for name, purpose, key, kind, count, area, labels in rows:
        print(f"{kind:5} {name:8} {purpose:9} {key[0]:3}/{key[1]:<3} {count:7} shapes {area:12.4f} um2 "
              f"{labels} labels")
    print(f"placed cells {sum(base_cells.values())} and {sum(eco_cells.values())}, {sum(removed.values())} gone, "
          f"{sum(added.values())} new; via instances changed {sum(via_changes.values())}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"only metal and via layers differ; report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
