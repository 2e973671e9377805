import math
import pya

# Colour by usage over capacity, in tenths, then overflow
BINS = [
    "#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
    "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026",
]
OVERFLOW = "#ff00ff"
COLUMNS = ["west", "centre", "east"]
ROWS = ["macro row", "middle", "north"]

# GCELLS
dbu = 1000
layers = []
macros = []
gcells = []
for line in open(cells):
    kind, *fields = line.split()
    if kind == "dbu":
        dbu = int(fields[0])
    elif kind == "die":
        die = tuple(map(int, fields))
    elif kind == "core":
        core = tuple(map(int, fields))
    elif kind == "layer":
        layers.append((fields[0], fields[1]))
    elif kind == "macro":
        macros.append(tuple(map(int, fields)))
    elif kind == "gcell":
        box = tuple(map(int, fields[:4]))
        numbers = list(map(float, fields[4:]))
        if len(numbers) != 2 * len(layers):
            raise RuntimeError(f"{len(numbers)} figures for {len(layers)} layers in {cells}: {line.strip()}")
        gcells.append((box, numbers[0::2], numbers[1::2]))
    else:
        raise RuntimeError(f"unknown line in {cells}: {line.strip()}")
if not gcells or not layers:
    raise RuntimeError(f"no gcells or layers in {cells}")
horizontal = [index for index, (_, direction) in enumerate(layers) if direction == "HORIZONTAL"]
vertical = [index for index, (_, direction) in enumerate(layers) if direction == "VERTICAL"]

# The router has no horizontal edge out of the last column of gcells and no
# vertical edge out of the last row, where the database repeats the capacity
# of the gcell before. Those entries are dropped, so every total counts the
# router's own edges.
last_x = max(box[0] for box, _, _ in gcells)
last_y = max(box[1] for box, _, _ in gcells)
for box, capacity, usage in gcells:
    edgeless = (horizontal if box[0] == last_x else []) + (vertical if box[1] == last_y else [])
    for index in edgeless:
        capacity[index] = 0.0
        usage[index] = 0.0

# REGIONS
# Thirds of the core width by the macro row and two bands above it. The outer
# regions reach the die edge, so every gcell falls in one region by its centre.
# Gcells over a macro are left out of peaks and means, because the router
# counts the macro's obstructions as usage. Their overflow still counts.
row_top = max(box[3] for box in macros) if macros else core[1]
middle_top = (row_top + core[3]) // 2
third = (core[2] - core[0]) // 3
column_edges = [die[0], core[0] + third, core[0] + 2 * third, die[2]]
row_edges = [die[1], row_top, middle_top, die[3]]


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def band(edges, value):
    for index in range(len(edges) - 1):
        if value < edges[index + 1]:
            return index
    return len(edges) - 2


def ratio(capacity, usage, indices):
    total = sum(capacity[index] for index in indices)
    return sum(usage[index] for index in indices) / total if total else 0.0


class Tally:
    def __init__(self):
        self.capacity = [0.0, 0.0]
        self.usage = [0.0, 0.0]
        self.peak = [0.0, 0.0]
        self.overflow_cells = 0
        self.overflow = 0.0

    def add(self, capacity, usage, covered):
        if not covered:
            for side, indices in enumerate((horizontal, vertical)):
                self.capacity[side] += sum(capacity[index] for index in indices)
                self.usage[side] += sum(usage[index] for index in indices)
                self.peak[side] = max(self.peak[side], ratio(capacity, usage, indices))
        excess = [usage[index] - capacity[index] for index in range(len(layers))]
        self.overflow_cells += any(value > 0 for value in excess)
        self.overflow += sum(value for value in excess if value > 0)

    def mean(self, side):
        return self.usage[side] / self.capacity[side] if self.capacity[side] else 0.0


regions = {(row, column): Tally() for row in range(len(ROWS)) for column in range(len(COLUMNS))}
whole = Tally()
layer_capacity = [0.0] * len(layers)
layer_usage = [0.0] * len(layers)
layer_overflow = [0.0] * len(layers)
layer_full = [0] * len(layers)
values = []
for box, capacity, usage in gcells:
    centre_x = (box[0] + box[2]) // 2
    centre_y = (box[1] + box[3]) // 2
    covered = any(inside(centre_x, centre_y, macro) for macro in macros)
    regions[band(row_edges, centre_y), band(column_edges, centre_x)].add(capacity, usage, covered)
    whole.add(capacity, usage, covered)
    for index in range(len(layers)):
        layer_capacity[index] += capacity[index]
        layer_usage[index] += usage[index]
        layer_overflow[index] += max(0.0, usage[index] - capacity[index])
        if capacity[index] and usage[index] >= capacity[index] and not covered:
            layer_full[index] += 1
    worst = max(ratio(capacity, usage, horizontal), ratio(capacity, usage, vertical))
    overflowed = any(usage[index] > capacity[index] for index in range(len(layers)))
    values.append((box, capacity, worst, overflowed, covered))

# REPORT
layer_names = f"{layers[0][0]}-{layers[-1][0]}"
columns_count = len({box[0] for box, _, _ in gcells})
rows_count = len({box[1] for box, _, _ in gcells})


def region_line(name, tally):
    return (f"{name:<20}{tally.peak[0]:>8.1%}{tally.mean(0):>8.1%}{tally.peak[1]:>8.1%}{tally.mean(1):>8.1%}"
            f"{tally.overflow_cells:>17d}{tally.overflow:>10.0f}\n")


with open(report, "w") as out:
    out.write(f"Congestion by region, written by scripts/congestion_map.tcl from {source}\n")
    out.write(f"Global route gcell grid of {columns_count} x {rows_count} gcells on {layer_names}.\n")
    out.write("Usage and capacity are the router's own, in tracks by gcell and layer, and the usage includes\n")
    out.write("the tracks taken by blockages and layer adjustments. H and V sum the horizontal and vertical\n")
    out.write("layers of a gcell. A peak is the worst gcell of a region and a mean is the region's sum.\n")
    out.write("Gcells over macros are left out of peaks and means but not out of overflow. A gcell\n")
    out.write("overflows where the usage of one of its layers exceeds that layer's capacity.\n\n")
    out.write(f"Columns at x = {', '.join(f'{edge / dbu:.2f}' for edge in column_edges)} um\n")
    out.write(f"Rows at y = {', '.join(f'{edge / dbu:.2f}' for edge in row_edges)} um")
    out.write(", the macro row up to the macro tops\n\n")
    header = (f"{'region':<20}{'H peak':>8}{'H mean':>8}{'V peak':>8}{'V mean':>8}"
              f"{'overflow gcells':>17}{'overflow':>10}\n")
    rule = "-" * (len(header) - 1) + "\n"
    out.write(header + rule)
    for row in reversed(range(len(ROWS))):
        for column in range(len(COLUMNS)):
            out.write(region_line(f"{COLUMNS[column]} {ROWS[row]}", regions[row, column]))
    out.write(rule + region_line("die", whole) + "\n")

    # Free tracks are counted on the router's edges, so they equal the
    # resource less the demand of its final congestion report.
    out.write("Free is capacity less usage. Full gcells are those outside macros whose usage\n")
    out.write("reaches capacity.\n\n")
    header = (f"{'layer':<8}{'direction':<12}{'capacity':>10}{'usage':>10}{'free':>10}{'usage %':>9}"
              f"{'full gcells':>13}{'overflow':>10}\n")
    rule = "-" * (len(header) - 1) + "\n"
    out.write(header + rule)
    for index, (name, direction) in enumerate(layers):
        capacity = layer_capacity[index]
        usage = layer_usage[index]
        share = usage / capacity if capacity else 0.0
        out.write(f"{name:<8}{direction.lower():<12}{capacity:>10.0f}{usage:>10.0f}{capacity - usage:>10.0f}"
                  f"{share:>9.1%}{layer_full[index]:>13d}{layer_overflow[index]:>10.0f}\n")
    out.write(f"\nTotal overflow: {sum(layer_overflow):.0f}\n")

# LAYOUT
layout = pya.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0) for index in range(len(BINS) + 1)]
macro_layer = layout.layer(1002, 0)
for box, capacity, worst, overflowed, covered in values:
    if not any(capacity):
        continue
    if overflowed:
        layer = bin_layers[len(BINS)]
    elif covered:
        layer = macro_layer
    else:
        layer = bin_layers[min(int(worst * len(BINS)), len(BINS) - 1)]
    top.shapes(layer).insert(pya.Box(*box))
die_box = pya.Box(*die)
die_layer = layout.layer(1000, 0)
top.shapes(die_layer).insert(die_box)
macro_outline = layout.layer(1004, 0)
for box in macros:
    top.shapes(macro_outline).insert(pya.Box(*box))
region_layer = layout.layer(1003, 0)
for row in range(len(ROWS)):
    for column in range(len(COLUMNS)):
        region = pya.Box(column_edges[column], row_edges[row], column_edges[column + 1], row_edges[row + 1])
        top.shapes(region_layer).insert(region)

# LEGEND
# A caption, then the colour scale, macros and regions in columns under the
# die. The labels are drawn as polygons, so they scale with the picture.
entries = [(bin_layers[index], f"{10 * index}-{10 * index + 10}%") for index in range(len(BINS))]
entries.append((bin_layers[len(BINS)], "overflow"))
entries.append((macro_layer, "macros"))
entries.append((region_layer, "regions"))
generator = pya.TextGenerator.default_generator()
height = die_box.width() // 72
magnification = height * layout.dbu / generator.dheight()
text_layer = layout.layer(1001, 0)
caption = f"global route usage over capacity, worse of H and V, {layer_names}"
caption_text = generator.text(caption, layout.dbu, magnification)
top.shapes(text_layer).insert(caption_text.moved(die_box.left, die_box.bottom - 2 * height))
texts = [generator.text(label, layout.dbu, magnification) for _, label in entries]
swatch = int(height * 0.8)
pitch = int(height * 1.6)
column_width = max(text.bbox().width() for text in texts) + swatch + int(height * 1.5)
columns = max(1, min(len(entries), die_box.width() // column_width))
rows = math.ceil(len(entries) / columns)
column_width = die_box.width() // columns
for index, ((layer, _), text) in enumerate(zip(entries, texts)):
    left = die_box.left + (index // rows) * column_width
    bottom = die_box.bottom - 2 * height - (index % rows + 1) * pitch
    top.shapes(layer).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
    top.shapes(text_layer).insert(text.moved(left + swatch + int(height * 0.5), bottom))

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(f"{index + 1}/0", int(colour[1:], 16), 0, 1) for index, colour in enumerate(BINS + [OVERFLOW])]
styles += [("1002/0", 0xc8c8c8, 0, 1), ("1003/0", 0x606060, 1, 1), ("1004/0", 0x000000, 1, 3)]
styles += [("1000/0", 0x000000, 1, 1), ("1001/0", 0x000000, 0, 1)]
for source_layer, colour, dither, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source_layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
extent = top.bbox()
width = 1600
view.save_image(png, width, int(width * extent.height() / extent.width() * 1.02))
