#!/usr/bin/env python3
# ============================================================================
# clock_image.py : picture of one clock tree from its records
# ============================================================================
"""Draws a clock's trunk, gates, tree and register clusters to a PNG."""

import argparse
import collections
import math

import klayout.db as db
import klayout.lay as lay

LONGER_EDGE_PIXELS = 1600
CLUSTER_COLORS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x17becf, 0xe377c2, 0xbcbd22, 0x8c564b]

# Width of one character of KLayout's stroke font 2, as a share of the text
# size, to estimate the room a label takes.
CHARACTER_WIDTH = 0.9


# ---- records -----------------------------------------------------------------
def read_records(path):
    records = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                records[fields[0]].append(fields[1:])
    return records


def first_port(root, gate_roots):
    """Follows gates back to the port that clocks them, or None."""
    seen = set()
    while root in gate_roots and root not in seen:
        seen.add(root)
        root = gate_roots[root]
    return root[5:] if root.startswith("port:") else None


# ---- cluster colors ----------------------------------------------------------
# Each local gate takes the color whose nearest gate already colored lies
# farthest away, so that neighbouring clusters differ.
def assign_colors(centres):
    colors = {}
    for name in sorted(centres, key=lambda gate: (centres[gate][1], centres[gate][0])):
        x, y = centres[name]
        nearest = [math.inf] * len(CLUSTER_COLORS)
        for other, index in colors.items():
            distance = math.hypot(centres[other][0] - x, centres[other][1] - y)
            nearest[index] = min(nearest[index], distance)
        colors[name] = max(range(len(CLUSTER_COLORS)), key=lambda index: (nearest[index], -index))
    return colors


# ---- drawing -----------------------------------------------------------------
class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("clock")
        self.styles = []
        self.labels = db.DBox()

    def layer(self, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width, hollow))
        return self.cell.shapes(index)

    def text(self, shapes, string, x, y, size, halign=db.HAlign.HAlignLeft):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size = size
        label.font = 2
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)

        width = CHARACTER_WIDTH * size * len(string)
        left = {db.HAlign.HAlignLeft: x, db.HAlign.HAlignCenter: x - width / 2}.get(halign, x - width)
        box = db.DBox(left, y - 0.6 * size, left + width, y + 0.6 * size)
        self.labels += box

    def render(self, path, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, width, hollow in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = width
            properties.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        scale = LONGER_EDGE_PIXELS / max(box.width(), box.height())
        view.save_image_with_options(path, round(box.width() * scale), round(box.height() * scale),
                                     0, 0, 0, box, False)


def square(x, y, side):
    return db.DBox(x - side / 2, y - side / 2, x + side / 2, y + side / 2)


def cross(shapes, box):
    shapes.insert(db.DEdge(box.left, box.bottom, box.right, box.top))
    shapes.insert(db.DEdge(box.left, box.top, box.right, box.bottom))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("records", help="records written by flow/common/clock_image.tcl")
    parser.add_argument("png")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    records = read_records(options.records)
    die = db.DBox(*map(float, records["die"][0]))
    longer = max(die.width(), die.height())

    # ---- gates of the clock --------------------------------------------------
    gate_roots = {fields[0]: fields[4] for fields in records["gate"]}
    gates = {}
    for name, kind, x, y, root, net_in, net_out in records["gate"]:
        if first_port(root, gate_roots) == options.clock:
            gates[name] = (kind, float(x), float(y), net_in, net_out)
    local = {name: (x, y) for name, (kind, x, y, _, _) in gates.items() if kind == "local"}
    colors = assign_colors(local)

    # ---- tree by net ---------------------------------------------------------
    drivers = {}
    loads = collections.defaultdict(list)
    for name, x, y, net in records["port"]:
        if name == options.clock:
            drivers[net] = (float(x), float(y), "trunk")
    for kind, x, y, net_in, net_out in gates.values():
        drivers[net_out] = (x, y, "tree")
        loads[net_in].append((x, y, "gate"))

    trunk_cells = []
    for name, _, kind, x, y, root, net_in, net_out in records["buffer"]:
        if root not in gates and first_port(root, gate_roots) != options.clock:
            continue
        drivers[net_out] = (float(x), float(y), kind)
        loads[net_in].append((float(x), float(y), kind))
        if kind == "trunk":
            trunk_cells.append((float(x), float(y)))

    for _, x, y, net in records["sink"]:
        loads[net].append((float(x), float(y), "sink"))

    # ---- layers in drawing order ---------------------------------------------
    drawing = Drawing()
    macro_layer      = drawing.layer(0xe4e9f2, 0x5a6b86)
    other_layer      = drawing.layer(0xdddddd)
    plain_layer      = drawing.layer(0x8c8c8c)
    cluster_layers   = [drawing.layer(color) for color in CLUSTER_COLORS]
    tree_layer       = drawing.layer(0x404040)
    trunk_layer      = drawing.layer(0xc00000, width=4)
    trunk_cell_layer = drawing.layer(0x000000)
    local_layers     = [drawing.layer(color, 0x000000, width=2) for color in CLUSTER_COLORS]
    regional_layer   = drawing.layer(0xc00000, 0x000000, width=2)
    mark_layer       = drawing.layer(0x000000, width=2)
    die_layer        = drawing.layer(0x000000, width=2, hollow=True)
    text_layer       = drawing.layer(0x000000)

    text_size = 0.011 * longer
    die_layer.insert(die)

    for name, master, *corners in records["macro"]:
        box = db.DBox(*map(float, corners))
        macro_layer.insert(box)
        if not master.startswith("RM_"):
            drawing.text(text_layer, name, box.center().x, box.center().y, 1.5 * text_size, db.HAlign.HAlignCenter)

    # ---- registers -----------------------------------------------------------
    counts = collections.Counter()
    for _, x, y, root, _ in records["register"]:
        box = square(float(x), float(y), 0.0035 * longer)
        if root in colors:
            cluster_layers[colors[root]].insert(box)
            counts["local"] += 1
        elif root in gates or first_port(root, gate_roots) == options.clock:
            plain_layer.insert(box)
            counts["plain"] += 1
        else:
            other_layer.insert(box)
            counts["other"] += 1

    # ---- trunk and tree ------------------------------------------------------
    for net, (x, y, kind) in drivers.items():
        for load_x, load_y, load_kind in loads.get(net, []):
            line = db.DEdge(x, y, load_x, load_y)
            (trunk_layer if "trunk" in (kind, load_kind) else tree_layer).insert(line)
    for x, y in trunk_cells:
        trunk_cell_layer.insert(square(x, y, 0.004 * longer))

    # Names of the port and regional gates stand outside the die, beyond the
    # nearest edge, each on a row of its own with a leader line.
    gap = 0.01 * longer
    rows_used = collections.Counter()

    def outside_label(name, x, y):
        edges = {"top": die.top - y, "bottom": y - die.bottom, "left": x - die.left, "right": die.right - x}
        edge = min(edges, key=edges.get)
        row = rows_used[edge]
        rows_used[edge] += 1
        pitch = 1.8 * text_size
        if edge in ("top", "bottom"):
            label_y = die.top + gap + (row + 0.5) * pitch if edge == "top" else die.bottom - gap - (row + 0.5) * pitch
            text_layer.insert(db.DEdge(x, y, x, label_y))
            drawing.text(text_layer, name, x + 0.5 * gap, label_y, text_size)
        else:
            label_x = die.right + gap if edge == "right" else die.left - gap
            label_y = y - row * pitch
            text_layer.insert(db.DEdge(x, y, label_x, label_y))
            halign = db.HAlign.HAlignLeft if edge == "right" else db.HAlign.HAlignRight
            drawing.text(text_layer, name, label_x + (0.5 if edge == "right" else -0.5) * gap, label_y, text_size, halign)

    for name, x, y, _ in records["port"]:
        if name == options.clock:
            trunk_cell_layer.insert(square(float(x), float(y), 0.008 * longer))
            outside_label(name, float(x), float(y))

    # ---- gates ---------------------------------------------------------------
    for name, (kind, x, y, _, _) in gates.items():
        if kind == "local":
            box = square(x, y, 0.012 * longer)
            local_layers[colors[name]].insert(box)
        else:
            box = square(x, y, 0.02 * longer)
            regional_layer.insert(box)
            outside_label(name, x, y)
        cross(mark_layer, box)

    # ---- legend --------------------------------------------------------------
    # Placed beside a tall die and under a wide one, to keep the picture close
    # to the die's own proportions.
    regional_count = sum(kind == "regional" for kind, *_ in gates.values())
    entries = [
        (trunk_layer, "line", f"{options.clock} trunk"),
        (tree_layer, "line", "clock tree"),
        (regional_layer, "gate", f"regional gate ({regional_count})"),
        (local_layers[0], "gate", f"local gate ({len(local)}), registers in its color ({counts['local']})"),
        (plain_layer, "box", f"registers behind no local gate ({counts['plain']})"),
        (other_layer, "box", f"registers of other clocks ({counts['other']})"),
        (macro_layer, "box", "macro"),
    ]
    line_pitch = 2.4 * text_size
    swatch = 1.2 * text_size
    if die.height() >= die.width():
        columns, left, top = 1, die.right + 0.05 * longer, die.top
    else:
        columns, left, top = 2, die.left, die.bottom - 0.05 * longer
    if options.title:
        drawing.text(text_layer, options.title, left, top, 1.4 * text_size)
        top -= 1.6 * line_pitch

    rows = math.ceil(len(entries) / columns)
    column_width = 3 * swatch + CHARACTER_WIDTH * text_size * max(len(label) for *_, label in entries)
    for number, (shapes, shape, label) in enumerate(entries):
        x = left + (number // rows) * column_width
        y = top - (number % rows) * line_pitch
        if shape == "line":
            shapes.insert(db.DEdge(x, y, x + 2 * swatch, y))
        else:
            box = db.DBox(x + 0.5 * swatch, y - swatch / 2, x + 1.5 * swatch, y + swatch / 2)
            shapes.insert(box)
            if shape == "gate":
                cross(mark_layer, box)
        drawing.text(text_layer, label, x + 2.6 * swatch, y, text_size)

    # ---- picture -------------------------------------------------------------
    # Text has no extent in the layout, so the labels' estimated boxes are added.
    extent = drawing.cell.dbbox() + die + drawing.labels
    margin = 0.02 * longer
    drawing.render(options.png, extent.enlarged(margin, margin))


if __name__ == "__main__":
    main()
