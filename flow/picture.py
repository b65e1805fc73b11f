import re
import pya

settings = globals()
long_side = int(settings.get("long_side", 1200))
FONT = "DejaVu Sans"
SRAM = "#3e5f8a"
PARTITION = "#dfe6ef"
CELLS = "#b4b4b4"
ROWS = "#ececec"
SPARE = "#e8141e"
INK = "#202020"


def colour(text, alpha=255):
    value = pya.QColor(text)
    value.setAlpha(alpha)
    return value


def pen(text, width):
    return pya.QPen(pya.QBrush(colour(text)), width)


# LEF SIZES
sizes = {}
site_height = None
for lef in lefs.split():
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
            kind, name = words[0], words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name is not None:
            if kind == "MACRO":
                sizes[name] = (float(words[1]), float(words[3]))
            elif site_height is None:
                site_height = float(words[3])
            name = None

# DEF PLACEMENT
# Components, rows and pins are taken from the DEF text, since KLayout's
# reader below makes empty cells of the LEF macros.
design = settings.get("design")
units = 1000.0
die = None
rows = []
components = []
pins = []
section = None
statement = ""
for line in open(settings["def"]):
    words = line.split()
    if not words:
        continue
    if words[0] == "DESIGN" and not design:
        design = words[1]
    elif words[0] == "UNITS" and words[1] == "DISTANCE":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
        die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
    elif words[0] == "ROW":
        x, y, count, step = float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units
        rows.append(pya.DBox(x, y, x + count * step, y + site_height))
    elif words[0] in ("COMPONENTS", "PINS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section:
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        text, statement = statement, ""
        words = text.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if place is None:
            continue
        x, y, orient = float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)
        if section == "COMPONENTS":
            width, height = sizes[words[2]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            components.append((words[1], words[2], pya.DBox(x, y, x + width, y + height)))
        elif not re.search(r"\+ USE (POWER|GROUND)", text):
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            corners = [float(value) / units for value in shape.groups()[1:]]
            turn = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FW": 1, "FS": 2, "FE": 3}[orient]
            box = pya.DCplxTrans(1.0, 90.0 * turn, orient.startswith("F"), x, y) * pya.DBox(*corners)
            pins.append((words[1], shape.group(1), box))

macros = []
logic = []
spares = {}
for name, master, box in components:
    if box.height() > 10 * site_height:
        macros.append((name, master, box))
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        logic.append(box)
    match = re.match(r"spare_(\d+)_", name)
    if match:
        spares.setdefault(match.group(1), []).append(box)
print("%s: %d macros, %d logic cells, %d spare clusters, %d pins" %
      (settings["def"], len(macros), len(logic), len(spares), len(pins)))


def pin_side(box):
    gaps = {"W": box.left - die.left, "E": die.right - box.right, "S": box.bottom - die.bottom, "N": die.top - box.top}
    return min(gaps, key=gaps.get)


def is_sram(master):
    return re.match(r"fake(ram7?|regfile)_", master) is not None


class Canvas:
    """A window of the layout in microns, drawn onto part of an image."""

    def __init__(self, painter, window, left, top, scale):
        self.painter = painter
        self.window = window
        self.left = left
        self.top = top
        self.scale = scale

    def rect(self, box, grow=0.0):
        x = self.left + (box.left - self.window.left) * self.scale - grow
        y = self.top + (self.window.top - box.top) * self.scale - grow
        return pya.QRectF(x, y, box.width() * self.scale + 2 * grow, box.height() * self.scale + 2 * grow)

    def fill(self, boxes, fill):
        for box in boxes:
            if box.overlaps(self.window):
                self.painter.fillRect(self.rect(box & self.window), fill)

    def frame(self, box, line, grow=0.0):
        if box.overlaps(self.window):
            self.painter.setPen(line)
            self.painter.setBrush(pya.QBrush())
            self.painter.drawRect(self.rect(box & self.window, grow))

    def label(self, box, text, ink, size):
        # Tall macros are labelled along their long side.
        area = self.rect(box & self.window)
        self.painter.save()
        self.painter.setPen(ink)
        self.painter.setFont(pya.QFont(FONT, size))
        self.painter.translate(area.center())
        longest = max(self.painter.fontMetrics().horizontalAdvance(line) for line in text.split("\n")) + 8
        if area.height > area.width and area.width < longest:
            self.painter.rotate(-90)
            area = pya.QRectF(-area.height / 2, -area.width / 2, area.height, area.width)
        else:
            area = pya.QRectF(-area.width / 2, -area.height / 2, area.width, area.height)
        if area.width < longest:
            text = text.split("\n")[0]
        self.painter.drawText(area, int(pya.Qt.AlignCenter), text)
        self.painter.restore()

    def placement(self, cell_fill):
        self.fill(rows, colour(ROWS))
        self.fill(logic, cell_fill)

    def macros(self, sram_fill, partition_fill, size):
        # Without fills only the outlines and names are drawn, without a size
        # only the outlines.
        for name, master, box in macros:
            if not box.overlaps(self.window):
                continue
            if sram_fill is not None:
                self.fill([box], sram_fill if is_sram(master) else partition_fill)
            self.frame(box, pen("#1f3a5f", 1.5))
            if size is None:
                continue
            ink = colour("#ffffff") if is_sram(master) and sram_fill is not None else colour("#1f3a5f")
            self.label(box, "%s\n%s" % (name.replace(".u_macro", ""), master), ink, size if is_sram(master) else size + 4)

    def pins(self, names, ink, length):
        # Pins are drawn as ticks into the die, since their shapes are below
        # a pixel.
        for name, layer, box in pins:
            if not re.match(names, name) or not box.overlaps(self.window):
                continue
            centre = self.rect(box).center()
            side = pin_side(box)
            if side in ("W", "E"):
                tick = pya.QRectF(centre.x - (0 if side == "W" else length), centre.y - 0.75, length, 1.5)
            else:
                tick = pya.QRectF(centre.x - 0.75, centre.y - (length if side == "S" else 0), 1.5, length)
            self.painter.fillRect(tick, ink)


def legend(painter, left, top, entries, size=10):
    painter.setFont(pya.QFont(FONT, size))
    x = left
    for swatch, text in entries:
        if swatch is not None:
            painter.fillRect(pya.QRectF(x, top + 3, 14, 12), swatch)
            painter.setPen(colour("#404040"))
            painter.setBrush(pya.QBrush())
            painter.drawRect(pya.QRectF(x, top + 3, 14, 12))
            x += 19
        painter.setPen(colour(INK))
        painter.drawText(pya.QPointF(x, top + 14), text)
        x += painter.fontMetrics().horizontalAdvance(text) + 16


def note(painter, left, top, text, size=8):
    painter.setFont(pya.QFont(FONT, size))
    painter.setPen(colour("#505050"))
    painter.drawText(pya.QPointF(left, top), text)


def scale_bar(painter, left, top, scale):
    length = 10.0 if scale > 4 else 20.0
    painter.setPen(pen(INK, 2))
    painter.drawLine(pya.QPointF(left, top + 9), pya.QPointF(left + length * scale, top + 9))
    painter.setFont(pya.QFont(FONT, 9))
    painter.drawText(pya.QPointF(left + length * scale + 5, top + 13), "%g um" % length)


def save(image, draw):
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    try:
        draw(painter)
    finally:
        painter.end()
    # The pictures are drawn without smoothing in a few hundred colours, so
    # a palette of the 256 most frequent ones keeps them at a tenth of the
    # size. The rest, mostly the edges of letters, take the nearest.
    counts = {}
    for y in range(image.height()):
        for x in range(image.width()):
            pixel = image.pixel(x, y)
            counts[pixel] = counts.get(pixel, 0) + 1
    table = sorted(counts, key=counts.get, reverse=True)[:256]
    palette = image.convertToFormat(pya.QImage.Format_Indexed8, table, pya.Qt.ThresholdDither)
    if not palette.save(out, "PNG"):
        raise RuntimeError("cannot write " + out)
    moved = 1.0 - sum(counts[pixel] for pixel in table) / (image.width() * image.height())
    print("wrote %s, %d x %d, %d colours, %.2f%% of pixels on the nearest" %
          (out, image.width(), image.height(), len(counts), 100.0 * moved))


# LAYOUT PICTURE
def routing_image(width, height):
    # Signal wires of the DEF's nets alone, drawn by KLayout's own view. The
    # view takes its settings before the layout is loaded, and the cells'
    # instances are taken out, or their empty frames fill the gaps black.
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    for kind in ("special_routing", "via_geometry", "fills", "pins", "lef_pins", "obstructions", "blockages",
                 "labels", "lef_labels", "cell_outlines", "regions", "placement_blockages"):
        setattr(config, "produce_" + kind, False)
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(settings["def"], options, False)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    top.clear_insts()
    view.max_hier_levels = 1
    view.clear_layers()
    wires = {"M2": "#4f7cac", "M3": "#ac6a4f", "M4": "#4fac7a", "M5": "#ac9a4f", "M6": "#7a4fac", "M7": "#4fa0ac"}
    for index in sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).name):
        info = layout.get_info(index)
        if info.name in wires:
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = node.frame_color = 0xff000000 | int(wires[info.name][1:], 16)
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
    view.zoom_box(die)
    return view.get_image_with_options(width, height, 1, 1, 0, die, False)


def layout_picture():
    scale = long_side / max(die.width(), die.height())
    width, height = round(die.width() * scale), round(die.height() * scale)
    routing = routing_image(width, height)
    image = pya.QImage(width, height + 44, pya.QImage.Format_RGB32)
    image.fill(colour("#ffffff"))

    def draw(painter):
        canvas = Canvas(painter, die, 0, 0, scale)

        # Cells, then the wires darkening them at a quarter of their strength
        canvas.placement(colour(CELLS))
        painter.save()
        painter.setOpacity(0.25)
        painter.setCompositionMode(pya.QPainter.CompositionMode_Multiply)
        painter.drawImage(pya.QPointF(0, 0), routing)
        painter.restore()

        canvas.macros(colour(SRAM), colour(PARTITION), 9 if width > 900 else 8)
        for number in sorted(spares):
            canvas.fill(spares[number], colour(SPARE))
            ring = pya.DBox()
            for box in spares[number]:
                ring += box
            canvas.frame(ring, pen(SPARE, 2), 3)
        canvas.pins(".", colour(INK), 6)
        canvas.frame(die, pen(INK, 1))

        entries = [(None, "%s  %.1f x %.1f um" % (design, die.width(), die.height())), (colour(SRAM), "SRAM")]
        if not all(is_sram(master) for name, master, box in macros):
            entries.append((colour(PARTITION), "partition"))
        entries += [(colour(CELLS), "cells"), (colour(SPARE), "spare cluster (%d)" % len(spares)),
                    (colour("#a9b8c9"), "signal wires M2-M7")]
        legend(painter, 6, height + 4, entries, 9 if width < 900 else 10)
        note(painter, 6, height + 36, "power grid not drawn, pins in black")
        scale_bar(painter, width - 110, height + 24, scale)

    save(image, draw)


# CONGESTION PICTURE
HEAT = [(0.5, None), (0.7, "#fee391"), (0.85, "#fdae61"), (0.999, "#f46d43"), (1.0, "#d7191c"), (None, "#54006a")]


def heat(ratio):
    # Clear up to half full, then classes up to full, and purple beyond.
    for limit, fill in HEAT:
        if limit is None or ratio <= limit:
            return None if fill is None else colour(fill)


def congestion_picture():
    lines = open(gcells).read().splitlines()
    layers = lines[0].split()[1:]
    table = []
    for line in lines[1:]:
        numbers = [int(value) for value in line.split()]
        if len(numbers) != 4 + 2 * len(layers):
            raise RuntimeError("%s: unreadable line '%s'" % (gcells, line))
        box = pya.DBox(*[value / units for value in numbers[:4]])
        table.append((box, list(zip(numbers[4::2], numbers[5::2]))))

    # Window along the edge of the named pins, their span and a margin wide
    margin = float(settings.get("margin", 10))
    depth = float(settings.get("depth", 20))
    chosen = [box for name, layer, box in pins if re.match(edge_pins, name)]
    if not chosen:
        raise RuntimeError("no pin matches '%s'" % edge_pins)
    sides = [pin_side(box) for box in chosen]
    side = max(set(sides), key=sides.count)
    span = pya.DBox()
    for box in chosen:
        span += box
    if side in ("S", "N"):
        low, high = span.left - margin, span.right + margin
        window = pya.DBox(low, die.bottom, high, die.bottom + depth) if side == "S" else pya.DBox(low, die.top - depth, high, die.top)
    else:
        low, high = span.bottom - margin, span.top + margin
        window = pya.DBox(die.left, low, die.left + depth, high) if side == "W" else pya.DBox(die.right - depth, low, die.right, high)
    window &= die

    # Overflow by layer: the die, the window and the gcells on the edge
    def touches_edge(box):
        return {"S": box.bottom <= die.bottom, "N": box.top >= die.top, "W": box.left <= die.left, "E": box.right >= die.right}[side]

    regions = [("die", lambda box: True), ("window", lambda box: box.overlaps(window)),
               ("edge", lambda box: box.overlaps(window) and touches_edge(box))]
    figures = {}
    print("%-7s %-6s %9s %9s %9s %9s" % ("region", "layer", "overflow", "gcells", "full", "mean"))
    for region, inside in regions:
        cells = [loads for box, loads in table if inside(box)]
        for index, layer in enumerate(layers):
            over = sum(max(0, usage - capacity) for loads in cells for capacity, usage in [loads[index]])
            count = sum(1 for loads in cells if loads[index][1] > loads[index][0])
            full = sum(1 for loads in cells if loads[index][0] > 0 and loads[index][1] >= loads[index][0])
            ratios = [usage / capacity for loads in cells for capacity, usage in [loads[index]] if capacity > 0]
            mean = sum(ratios) / max(1, len(ratios))
            figures[region, layer] = over
            print("%-7s %-6s %9d %9d %9d %9.2f" % (region, layer, over, count, full, mean))
    print("pins %d on the %s edge, window %.2f %.2f %.2f %.2f um" % (len(chosen), side, window.left, window.bottom, window.right, window.top))

    def overflow_text(region):
        total = sum(figures[region, layer] for layer in layers)
        parts = ["%s %d" % (layer, figures[region, layer]) for layer in layers if figures[region, layer]]
        return "%d%s" % (total, " (%s)" % ", ".join(parts) if parts else "")

    # Panels: all layers at full scale, then each layer at half
    main_scale = long_side / max(window.width(), window.height())
    main_width, main_height = round(window.width() * main_scale), round(window.height() * main_scale)
    wide = window.width() >= window.height()
    columns = 2 if wide else len(layers)
    small_scale = main_scale / 2
    small_width, small_height = round(window.width() * small_scale), round(window.height() * small_scale)
    title = 20
    panels = [("all layers, usage and capacity summed per gcell, overflow where one layer overflows", None, 0, title + 24, main_scale)]
    for index, layer in enumerate(layers):
        column, row = index % columns, index // columns
        if wide:
            left, top = column * (small_width + 8), title + 24 + main_height + 28 + row * (small_height + title + 8) + title
        else:
            left, top = main_width + 16 + column * (small_width + 8), title + 24 + row * (small_height + title + 8) + title
        panels.append((layer, index, left, top, small_scale))
    right = max(left + round(window.width() * scale) for name, index, left, top, scale in panels)
    bottom = max(top + round(window.height() * scale) for name, index, left, top, scale in panels)
    image = pya.QImage(max(right, main_width) + 4, bottom + 60, pya.QImage.Format_RGB32)
    image.fill(colour("#ffffff"))

    def draw(painter):
        painter.setFont(pya.QFont(FONT, 11))
        painter.setPen(colour(INK))
        painter.drawText(pya.QPointF(4, 16), "%s global route: usage over capacity per gcell, %s edge, x %.1f-%.1f um, y %.1f-%.1f um"
                         % (design, side, window.left, window.right, window.bottom, window.top))
        for name, index, left, top, scale in panels:
            canvas = Canvas(painter, window, left, top, scale)
            canvas.placement(colour("#cfcfcf"))
            canvas.fill([box for name, master, box in macros], colour(SRAM, 50))
            for box, loads in table:
                if not box.overlaps(window):
                    continue
                if index is None:
                    capacity, usage = [sum(values) for values in zip(*loads)]
                    if any(used > held for held, used in loads):
                        usage = capacity + 1
                else:
                    capacity, usage = loads[index]
                ratio = usage / capacity if capacity else (9.0 if usage else 0.0)
                if heat(ratio) is not None:
                    painter.fillRect(canvas.rect(box & window), heat(ratio))
                if ratio > 1.0:
                    canvas.frame(box & window, pen("#000000", 1.5), 2)
            canvas.macros(None, None, 9 if scale == main_scale else None)
            canvas.pins(".", colour("#909090"), 4 if scale == main_scale else 3)
            canvas.pins(edge_pins, colour("#000000"), 8 if scale == main_scale else 5)
            canvas.frame(window, pen(INK, 1))
            painter.setFont(pya.QFont(FONT, 9))
            painter.setPen(colour(INK))
            if index is None:
                painter.drawText(pya.QPointF(left, top - 6), "%s, overflow in window %s" % (name, overflow_text("window")))
            else:
                painter.drawText(pya.QPointF(left, top - 6), "%s, overflow in window %d, on edge %d, in die %d"
                                 % (name, figures["window", name], figures["edge", name], figures["die", name]))

        # Scale of the main panel, every 10 um along the window
        painter.setFont(pya.QFont(FONT, 8))
        step = 10.0
        position = (window.left // step + 1) * step if wide else (window.bottom // step + 1) * step
        while position < (window.right if wide else window.top):
            if wide:
                x = (position - window.left) * main_scale
                painter.drawLine(pya.QPointF(x, title + 24 + main_height), pya.QPointF(x, title + 24 + main_height + 4))
                painter.drawText(pya.QPointF(x - 8, title + 24 + main_height + 15), "%g" % position)
            else:
                y = title + 24 + (window.top - position) * main_scale
                painter.drawLine(pya.QPointF(main_width, y), pya.QPointF(main_width + 4, y))
                painter.drawText(pya.QPointF(main_width + 5, y + 3), "%g" % position)
            position += step

        base = bottom + 10
        entries = [(heat(value), label) for value, label in [(0.6, "0.5-0.7"), (0.8, "0.7-0.85"), (0.9, "0.85-1"), (1.0, "full"),
                                                             (1.01, "overflow")]]
        legend(painter, 4, base, [(None, "usage / capacity:")] + entries + [(colour("#000000"), "%s pins (%d)" % (edge_pins, len(chosen))),
                                                                           (colour("#909090"), "other pins")], 9)
        note(painter, 4, base + 34, "Usage counts the tracks held back by the layer adjustment and by blockages. Overflow in the die %s, "
             "in the window %s, in the edge gcells %s." % (overflow_text("die"), overflow_text("window"), overflow_text("edge")))
        note(painter, 4, base + 48, "Gcells below half full are left clear over the placement (grey) and the SRAMs (blue). "
             "Full lines on M5 to M7 lie under the power straps, full boxes on M2 to M4 over the SRAMs.")

    save(image, draw)


if "gcells" in settings:
    congestion_picture()
else:
    layout_picture()
