#!/usr/bin/env python3
import sys

import klayout.db as db
import klayout.lay as lay

# Density classes: lower bound of the placed cells' share of a bin's free area, and colour.
CLASSES = [(0.05, "#23395b"), (0.20, "#2f6fb0"), (0.35, "#2aa198"), (0.50, "#7cb342"),
           (0.65, "#f2c12e"), (0.80, "#e8742b"), (0.95, "#c62828")]
LANE_COLOUR = "#9aa5b1"
MACRO_COLOUR = "#6a3d9a"
FENCE_COLOUR = "#202020"
MIN_BIN_UM = 2.0    # density bins of at least seven rows, so that row gaps do not show
BINS_ACROSS = 200


def read_dump(path):
    dump = {"fences": [], "blocks": [], "cells": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "design":
                dump["design"] = fields[1]
            elif kind in ("die", "core"):
                dump[kind] = tuple(map(float, fields[1:5]))
            elif kind == "fence":
                dump["fences"].append((fields[1], tuple(map(float, fields[2:6]))))
            elif kind == "block":
                dump["blocks"].append((fields[1], fields[2], tuple(map(float, fields[3:7]))))
            elif kind == "cell":
                dump["cells"].append(tuple(map(float, fields[1:5])))
    for key in ("design", "die", "core"):
        if key not in dump:
            raise SystemExit(f"{path}: no {key} line")
    if not dump["cells"]:
        raise SystemExit(f"{path}: no placed cells")
    return dump


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def densities(dump, bin_size):
    x0, y0, x1, y1 = dump["core"]
    columns = max(1, int((x1 - x0) / bin_size + 0.5))
    rows = max(1, int((y1 - y0) / bin_size + 0.5))
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    used = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    def spread(box, grid):
        bx0, by0, bx1, by1 = box
        c0 = max(0, int((bx0 - x0) / width))
        c1 = min(columns - 1, int((bx1 - x0) / width))
        r0 = max(0, int((by0 - y0) / height))
        r1 = min(rows - 1, int((by1 - y0) / height))
        for row in range(r0, r1 + 1):
            dy = overlap(by0, by1, y0 + row * height, y0 + (row + 1) * height)
            for column in range(c0, c1 + 1):
                grid[row][column] += dy * overlap(bx0, bx1, x0 + column * width, x0 + (column + 1) * width)

    for box in dump["cells"]:
        spread(box, used)
    for _, _, box in dump["blocks"]:
        spread(box, blocked)
    bins = []
    for row in range(rows):
        for column in range(columns):
            free = width * height - blocked[row][column]
            # Bins mostly under a block are left to the block's own colour.
            if free < 0.25 * width * height:
                continue
            share = used[row][column] / free
            box = (x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)
            bins.append((share, box))
    return bins


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: layout_picture.py DUMP PNG [LONGEST_SIDE_PX]")
    dump = read_dump(sys.argv[1])
    longest = int(sys.argv[3]) if len(sys.argv) == 4 else 1000
    dx0, dy0, dx1, dy1 = dump["die"]
    bin_size = max(MIN_BIN_UM, max(dx1 - dx0, dy1 - dy0) / BINS_ACROSS)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(dump["design"])
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(db.LayerInfo(number, 0, name))
        return layers[name]

    def dbox(box):
        return db.DBox(*box)

    # DENSITY
    for share, box in densities(dump, bin_size):
        level = None
        for index, (bound, _) in enumerate(CLASSES):
            if share >= bound:
                level = index
        if level is not None:
            top.shapes(layer(f"density{level}", 10 + level)).insert(dbox(box))

    # BLOCKS AND FENCES
    top.shapes(layer("die", 1)).insert(dbox(dump["die"]))
    for name, master, box in dump["blocks"]:
        kind = "macro" if master.startswith("fake") else "block"
        top.shapes(layer(kind, 2 if kind == "block" else 3)).insert(dbox(box))
        if kind == "block":
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            label = db.DText(name, db.DTrans(db.DVector(*centre)))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(layer("label", 5)).insert(label)
    for name, box in dump["fences"]:
        top.shapes(layer("fence", 4)).insert(dbox(box))

    # LEGEND
    # A row of swatches below the die, each labelled with its lower bound.
    step = (dx1 - dx0) / len(CLASSES)
    swatch = min(max(dx1 - dx0, dy1 - dy0) / 40, step / 3.5)
    legend_y = dy0 - 2.5 * swatch
    for index, (bound, _) in enumerate(CLASSES):
        x = dx0 + index * step
        top.shapes(layer(f"density{index}", 10 + index)).insert(db.DBox(x, legend_y, x + swatch, legend_y + swatch))
        top.shapes(layer("label", 5)).insert(
            db.DText(f">{round(100 * bound)}%", db.DTrans(db.DVector(x + 1.3 * swatch, legend_y + 0.5 * swatch))))

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0")
    view.set_config("text-font", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    styles = {"die": (None, "#000000"), "block": (LANE_COLOUR, "#404040"), "macro": (MACRO_COLOUR, MACRO_COLOUR),
              "fence": (None, FENCE_COLOUR), "label": (None, "#000000")}
    for index, (_, colour) in enumerate(CLASSES):
        styles[f"density{index}"] = (colour, colour)
    order = [f"density{index}" for index in range(len(CLASSES))] + ["die", "block", "macro", "fence", "label"]
    for name in order:
        if name not in layers:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        fill, frame = styles[name]
        properties.frame_color = int(frame[1:], 16)
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = int(fill[1:], 16)
            properties.dither_pattern = 0
        properties.width = 2 if name in ("fence", "die") else 1
        view.insert_layer(view.end_layers(), properties)
    target = db.DBox(dx0 - swatch, legend_y - swatch, dx1 + swatch, dy1 + swatch)
    scale = longest / max(target.width(), target.height())
    width = int(target.width() * scale + 0.5)
    height = int(target.height() * scale + 0.5)
    view.save_image_with_options(sys.argv[2], width, height, 1, 1, 0, target, False)


if __name__ == "__main__":
    main()
