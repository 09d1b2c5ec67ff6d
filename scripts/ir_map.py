# -----------------------------------------------------------------------------
# ir_map.py
# Drop maps of the top supplies from sign-off voltages
# -----------------------------------------------------------------------------

import csv
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

run_dir, run_name, output = sys.argv[1], sys.argv[2], sys.argv[3]
supply = 0.7
cell = 2.0
die = (671.004, 268.38)
slices = [(26.688 + index * 78.192, 0.576) for index in range(8)]
slice_size = (70.2, 209.52)
bins = [0, 2, 5, 10, 15, 20, 30]
colors = [0xf0f0f0, 0xc6dbef, 0x6baed6, 0xfdae6b, 0xf16913, 0xd94801, 0x7f2704]
labels = ["< 2 mV", "2-5", "5-10", "10-15", "15-20", "20-30", "> 30"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = [layout.layer(index + 1, 0) for index in range(len(colors))]
frame = layout.layer(100, 0)
text = layout.layer(101, 0)

# Binned maxima
panels = [("VSS", 0.0), ("VDD", -die[1] - 40.0)]
for net, shift in panels:
    columns = int(die[0] / cell) + 1
    rows = int(die[1] / cell) + 1
    worst = numpy.zeros((rows, columns))
    peak = (0.0, 0.0, 0.0)
    with open(f"{run_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if net == "VSS" else supply - volts
            x = int(float(row["X location"]) / cell)
            y = int(float(row["Y location"]) / cell)
            worst[y, x] = max(worst[y, x], drop * 1000.0)
            if drop * 1000.0 > peak[0]:
                peak = (drop * 1000.0, float(row["X location"]), float(row["Y location"]))
    for y in range(rows):
        for x in range(columns):
            level = numpy.searchsorted(bins, worst[y, x], side="right") - 1
            box = db.DBox(x * cell, y * cell + shift, (x + 1) * cell, (y + 1) * cell + shift)
            top.shapes(layers[min(level, len(layers) - 1)]).insert(box)
    top.shapes(frame).insert(db.DBox(0, shift, die[0], die[1] + shift))
    for left, bottom in slices:
        top.shapes(frame).insert(db.DBox(left, bottom + shift, left + slice_size[0], bottom + slice_size[1] + shift))
    caption = f"{net}  worst {peak[0]:.1f} mV at ({peak[1]:.1f}, {peak[2]:.1f}) um, run {run_name}"
    top.shapes(text).insert(db.DText(caption, db.DTrans(0, die[1] + shift + 6)))

# Inset of slice 0's north edge, VSS, eight times enlarged
zoom = 8.0
window = (20.0, 200.0, 104.0, 222.0)
origin = (0.0, -die[1] - 80.0 - (window[3] - window[1]) * zoom)
fine = 0.27
with open(f"{run_dir}/VSS.voltage.csv") as handle:
    for row in csv.DictReader(handle):
        x = float(row["X location"])
        y = float(row["Y location"])
        if not (window[0] <= x < window[2] and window[1] <= y < window[3]):
            continue
        level = numpy.searchsorted(bins, float(row["Voltage"]) * 1000.0, side="right") - 1
        left = origin[0] + (x - window[0]) * zoom
        bottom = origin[1] + (y - window[1]) * zoom
        top.shapes(layers[min(level, len(layers) - 1)]).insert(db.DBox(left, bottom - fine * zoom / 2, left + fine * zoom * 2, bottom + fine * zoom / 2))
top.shapes(frame).insert(db.DBox(origin[0], origin[1], origin[0] + (window[2] - window[0]) * zoom, origin[1] + (window[3] - window[1]) * zoom))
edge = origin[1] + (210.096 - window[1]) * zoom
top.shapes(frame).insert(db.DBox(origin[0] + (26.688 - window[0]) * zoom, origin[1], origin[0] + (96.888 - window[0]) * zoom, edge))
top.shapes(text).insert(db.DText(f"VSS at slice 0 north edge, x {window[0]:.0f}-{window[2]:.0f} y {window[1]:.0f}-{window[3]:.0f} um (8x)", db.DTrans(origin[0], origin[1] + (window[3] - window[1]) * zoom + 6)))

# Legend
legend_y = origin[1] - 34.0
for index, label in enumerate(labels):
    left = index * 90.0
    top.shapes(layers[index]).insert(db.DBox(left, legend_y, left + 12, legend_y + 12))
    top.shapes(text).insert(db.DText(label, db.DTrans(left + 16, legend_y + 1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "9")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "map"
for layer, color in zip(layers, colors):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for layer, color in ((frame, 0x000000), (text, 0x000000)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = color
    node.text_color = color
    node.fill_color = color
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(output, 900, 960)
