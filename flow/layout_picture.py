# Layout pictures

import fnmatch
import os
import re
import struct
import sys
import zlib

import pya

lef_files = lef_files.split()
width = int(width)

# Read the sizes of the sites and masters, and the side of each macro's signal pins
sites = {}
masters = {}
blocks = set()
pin_sides = {}
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    for name, w, h in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE | re.DOTALL):
        sites[name] = (float(w), float(h))
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        masters[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks.add(name)
            xs = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for x1, x2 in re.findall(r"RECT\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)\s+[\d.-]+", pin_body):
                    xs += [float(x1), float(x2)]
            if xs and max(xs) < 0.5:
                pin_sides[name] = "west"
            elif xs and min(xs) > masters[name][0] - 0.5:
                pin_sides[name] = "east"
print(f"picture: {len(masters)} masters from {len(lef_files)} LEF files")

# Read the die, rows, placed instances, pins and blockages of the DEF; the wiring is skipped
units = 1000.0
die = None
rows = []
cells = []
macros = []
pins = []
blockages = []
section = None
statement = ""
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = pya.DBox(*numbers[:4])
            elif words[0] == "ROW":
                x, y = float(words[3]) / units, float(words[4]) / units
                count, step = int(words[7]), float(words[11]) / units
                rows.append(pya.DBox(x, y, x + count * step, y + sites[words[2]][1]))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section in ("NETS", "SPECIALNETS"):
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        if section == "COMPONENTS":
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             statement, re.DOTALL)
            if found:
                name, master, x, y, orient = found.groups()
                w, h = masters[master]
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                box = pya.DBox(float(x) / units, float(y) / units, float(x) / units + w, float(y) / units + h)
                if master in blocks:
                    macros.append((name.replace("\\", ""), master, orient, box))
                elif not master.startswith("FILLER"):
                    cells.append(box)
        elif section == "PINS":
            found = re.match(r"\s*-\s+(\S+)", statement)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if found and place and not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                pins.append((found.group(1).replace("\\", ""), float(place.group(1)) / units, float(place.group(2)) / units))
        elif section == "BLOCKAGES":
            found = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s*"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.DOTALL)
            if found:
                layer = found.group(2) or "placement"
                blockages.append((layer, pya.DBox(*[float(v) / units for v in found.groups()[2:]])))
        statement = ""
print(f"picture: read {def_file}: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {len(blockages)} blockages")

# Find the core from the rows
core = pya.DBox()
for row in rows:
    core += row

# Draw into a cell of its own; each style is a layer, drawn in the order made, so later ones lie on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def style(fill, frame=None, dither=0, line=1):
    index = len(styles) + 1
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = line
    styles.append(properties)
    return top.shapes(layout.layer(index, 0))


def label(shapes, text, x, y, size, align=0):
    shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    shape.size = size
    shape.halign = align
    shapes.insert(shape)


# Bin the placeable row area, less the macros, and the cell area, by overlap
bin_size = 5.4
columns = int((core.right - core.left) / bin_size - 1e-6) + 1
bin_rows = int((core.top - core.bottom) / bin_size - 1e-6) + 1
free = [[0.0] * columns for _ in range(bin_rows)]
used = [[0.0] * columns for _ in range(bin_rows)]


def add_area(grid, box):
    first_row = max(0, int((box.bottom - core.bottom) / bin_size))
    last_row = min(bin_rows - 1, int((box.top - core.bottom) / bin_size - 1e-9))
    first_column = max(0, int((box.left - core.left) / bin_size))
    last_column = min(columns - 1, int((box.right - core.left) / bin_size - 1e-9))
    for j in range(first_row, last_row + 1):
        y1 = core.bottom + j * bin_size
        height = min(box.top, y1 + bin_size) - max(box.bottom, y1)
        if height <= 0:
            continue
        for i in range(first_column, last_column + 1):
            x1 = core.left + i * bin_size
            overlap = min(box.right, x1 + bin_size) - max(box.left, x1)
            if overlap > 0:
                grid[j][i] += overlap * height


# Take the macros out of the rows first, since rows may run under them or stop at them
rows_left = pya.Region([row.to_itype(layout.dbu) for row in rows])
rows_left -= pya.Region([box.to_itype(layout.dbu) for name, master, orient, box in macros])
for polygon in rows_left.each_merged():
    for part in polygon.decompose_trapezoids():
        add_area(free, part.bbox().to_dtype(layout.dbu))
for box in cells:
    add_area(used, box)

# Leave out bins that are mostly macro or keep-out, whose few sites give noisy figures
densities = {}
for j in range(bin_rows):
    for i in range(columns):
        if free[j][i] > 0.3 * bin_size * bin_size:
            densities[(i, j)] = used[j][i] / free[j][i]
placeable = sum(map(sum, free))
histogram = [0] * 10
for density in densities.values():
    histogram[min(9, int(density * 10))] += 1
print("picture: bins by tenths of density " + " ".join(map(str, histogram)))
cell_area = sum(map(sum, used))
print(f"picture: {columns} x {bin_rows} bins of {bin_size} um, cells {cell_area:.0f} of {placeable:.0f} um2 placeable "
      f"({100 * cell_area / placeable:.1f}%), densest bin {100 * max(densities.values()):.0f}%")


def bin_box(i, j):
    return pya.DBox(core.left + i * bin_size, core.bottom + j * bin_size,
                    min(core.right, core.left + (i + 1) * bin_size), min(core.top, core.bottom + (j + 1) * bin_size))


# Find the monitor keep-out and its feed, with the layers that each blocks
keepout = [box for layer, box in blockages if layer == "placement"]
if not keepout:
    print(f"picture: ERROR {def_file} has no placement blockage for the keep-out")
    sys.exit(1)
keepout_layers = [layer for layer, box in blockages if layer != "placement" and box in keepout]
feed = [box for layer, box in blockages if layer != "placement" and box not in keepout]
feed_layers = sorted({layer for layer, box in blockages if layer != "placement" and box not in keepout})


def layer_span(names):
    names = sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    return names[0] if len(names) == 1 else f"{names[0]}-{names[-1]}"


# Frame of the picture: the die, a margin for the pin ticks and a strip for the legend or scale
margin = 8.0
legend_height = 64.0 if picture == "layout" else 30.0
frame = pya.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
scale = width / frame.width()
height = int(round(frame.height() * scale))
text_size = 8.5 / scale
row_pitch = 13.0 / scale
legend_top = die.bottom - margin - 6.0 / scale

if picture == "layout":
    # Shade the standard cells by density, in five steps
    greys = [0xececec, 0xd8d8d8, 0xc2c2c2, 0xaaaaaa, 0x909090]
    shades = [style(grey, grey) for grey in greys]
    for (i, j), density in densities.items():
        if density >= 0.05:
            shades[min(4, int(density * 5))].insert(bin_box(i, j))
    style(0xffffff, 0x000000, 1, 2).insert(die)

    # Outline the macros of each unit, with a darker strip on the side of their pins
    groups = [("MACROS_STAGING", "staging", 0xf28e2b), ("MACROS_BANK0", "index bank 0", 0x59a14f),
              ("MACROS_BANK1", "index bank 1", 0x8cd17d), ("MACROS_ASSEMBLY", "read assembly", 0xb07aa1),
              ("MACROS_GATHER", "gather", 0xedc948), (None, "other macros", 0x808080)]
    unit_styles = {}
    counts = {}
    for variable, title, colour in groups:
        unit_styles[title] = (style(colour, 0x303030), style(0x303030, 0x303030))
    for name, master, orient, box in macros:
        title = next(title for variable, title, colour in groups
                     if variable is None or fnmatch.fnmatchcase(name, os.environ[variable]))
        counts[title] = counts.get(title, 0) + 1
        body, edge = unit_styles[title]
        body.insert(box)
        side = pin_sides.get(master)
        if side and orient in ("FN", "S"):
            side = "east" if side == "west" else "west"
        if side == "west":
            edge.insert(pya.DBox(box.left, box.bottom, box.left + 1.2, box.top))
        elif side == "east":
            edge.insert(pya.DBox(box.right - 1.2, box.bottom, box.right, box.top))
    missing = [variable for variable, title, colour in groups if variable and title not in counts]
    if missing:
        print(f"picture: ERROR no macro matches {', '.join(missing)}")
        sys.exit(1)
    print("picture: macros " + ", ".join(f"{title} {count}" for title, count in counts.items()))

    # Hatch the keep-out and cross-hatch the feed square
    keepout_style = style(0x505050, 0x202020, 5)
    for box in keepout:
        keepout_style.insert(box)
    feed_style = style(0x202020, 0x202020, 9)
    for box in feed:
        feed_style.insert(box)

    # Outline the bump landings by net, the monitor's own apart
    bump_styles = {"VDD": style(0xd62728, 0xd62728, 1, 3), "VSS": style(0x1f4fd6, 0x1f4fd6, 1, 3),
                   "monitor": style(0xe000e0, 0xe000e0, 1, 3)}
    bump_counts = {}
    with open(bump_file) as bumps:
        header = bumps.readline().strip().split(",")
        for line in bumps:
            site = dict(zip(header, line.strip().split(",")))
            kind = "monitor" if site["feeds"] == "monitor" else site["net"]
            bump_counts[kind] = bump_counts.get(kind, 0) + 1
            bump_styles[kind].insert(pya.DBox(*[float(site[key]) for key in ("x1", "y1", "x2", "y2")]))
    print("picture: bumps " + ", ".join(f"{kind} {count}" for kind, count in bump_counts.items()))

    # Tick each pin outwards from its edge, coloured by interface
    interfaces = [("host_", "host", 0x17a2b8), ("axi_", "AXI4", 0xd62728), ("be_", "backend", 0x2ca02c),
                  ("", "test, reset", 0x303030)]
    pin_styles = {title: style(colour, colour) for prefix, title, colour in interfaces}
    pin_counts = {}
    tick = 5.0
    half = 0.35
    for name, x, y in pins:
        title = next(title for prefix, title, colour in interfaces if name.startswith(prefix))
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        pin_counts[(title, edge)] = pin_counts.get((title, edge), 0) + 1
        box = {"west": pya.DBox(die.left - tick, y - half, die.left, y + half),
               "east": pya.DBox(die.right, y - half, die.right + tick, y + half),
               "south": pya.DBox(x - half, die.bottom - tick, x + half, die.bottom),
               "north": pya.DBox(x - half, die.top, x + half, die.top + tick)}[edge]
        pin_styles[title].insert(box)
    print("picture: pins " + ", ".join(f"{title} {edge} {count}" for (title, edge), count in sorted(pin_counts.items())))

    # Legend in three columns under the die
    texts = style(0xffffff, 0xffffff, 1)
    column = (die.width() + 2 * margin) / 3
    swatch = 7.0 / scale
    entries = [[(unit_styles[title][0], title) for variable, title, colour in groups if title in counts],
               [(keepout_style, f"keep-out {layer_span(keepout_layers)}"), (feed_style, f"feed {layer_span(feed_layers)}")]
               + [(bump_styles[kind], f"{kind} bump") for kind in ("VDD", "VSS", "monitor")],
               [(pin_styles[title], title + " pins") for prefix, title, colour in interfaces]
               + [(shades[2], "cell density")]]
    for number, group in enumerate(entries):
        x = frame.left + 4.0 / scale + number * column
        for row, (shapes, text) in enumerate(group):
            y = legend_top - row * row_pitch
            shapes.insert(pya.DBox(x, y - swatch, x + swatch, y))
            label(texts, text, x + swatch + 3.0 / scale, y - swatch, text_size)

if picture == "density":
    # Colour each bin by its cell density, in ten steps of 10%
    colours = [0xffffff, 0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026]
    steps = [style(colour, colour) for colour in colours]
    for (i, j), density in densities.items():
        steps[min(9, int(density * 10))].insert(bin_box(i, j))
    style(0xffffff, 0x000000, 1, 2).insert(die)

    # Grey out the macros and hatch the keep-out
    blocked = style(0xe8e8e8, 0x606060)
    for name, master, orient, box in macros:
        blocked.insert(box)
    hatched = style(0x606060, 0x303030, 5)
    for box in keepout:
        hatched.insert(box)

    # Scale under the die
    texts = style(0xffffff, 0xffffff, 1)
    step_width = 16.0 / scale
    x = frame.left + 16.0 / scale
    y = legend_top
    for number, shapes in enumerate(steps):
        shapes.insert(pya.DBox(x + number * step_width, y - 8.0 / scale, x + (number + 1) * step_width, y))
    style(0xffffff, 0x000000, 1).insert(pya.DBox(x, y - 8.0 / scale, x + 10 * step_width, y))
    for number in (0, 5, 10):
        label(texts, f"{number * 10}%", x + number * step_width, y - 19.0 / scale, text_size, 1)
    label(texts, f"cell area over free row area, {bin_size} um bins",
          x + 10 * step_width + 12.0 / scale, y - 8.0 / scale, text_size)

# Render the picture at the given width
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for properties in styles:
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Texts take the text colour; their layer is white, which hides the mark at each text's origin
view.set_config("text-font", "3")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.save_image_with_options(out_file, width, height, 0, 2, 0, frame, False)

# Note in the file that the picture is generated, in a text chunk ahead of the end chunk
with open(out_file, "rb") as image:
    data = image.read()
note = b"Comment\0" + f"Generated by make {picture}-image from {os.path.basename(def_file)}".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(out_file, "wb") as image:
    image.write(data[:-12] + chunk + data[-12:])
print(f"picture: wrote {out_file}, {width} x {height} px, {len(data) + len(chunk)} bytes")
