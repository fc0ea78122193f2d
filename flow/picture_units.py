#!/usr/bin/env python3
# ============================================================================
# picture_units.py                    Placement picture coloured by unit
# ============================================================================

import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Data-flow order of the specification's unit table. Every cell whose name
# starts with one of these instances takes the unit's colour.
UNITS = [
    ("Pixel input",         ["u_pixel_input"],                        0x1f77b4),
    ("Line buffer",         ["u_line_buffer"],                        0x17becf),
    ("Neighbour store",     ["u_neighbors"],                          0x9467bd),
    ("Intra unit",          ["u_intra"],                              0xff9f1c),
    ("Edge and motion",     ["u_edge_motion"],                        0x2ca02c),
    ("Block unit",          ["u_block"],                              0xd62728),
    ("Map",                 ["u_map"],                                0x8c564b),
    ("Normalization",       ["u_normalize"],                          0xe377c2),
    ("Registers",           ["u_registers"],                          0xa5a50f),
    ("Clock divider",       ["u_clock_divider"],                      0x000000),
    ("Reset synchronizers", ["u_reset_sync_core", "u_reset_sync_axil"], 0x0b3d91),
]
TOP_LABEL      = "Top level"
TOP_COLOUR     = 0xb4b4b4
SPARE_FREE     = 0x5a5a5a
SPARE_USED     = 0xff0000
SPARE_MARK     = 2.0
MACRO_FILL     = 0xf2f2f2
MACRO_FRAME    = 0x404040
TEXT_COLOUR    = 0x202020

# Physical-only cells by their LEF class
SKIPPED_CLASSES = {
    "CORE WELLTAP": "taps and end caps",
    "CORE SPACER":  "fill and decap cells",
    "ENDCAP":       "end caps",
}

# ----------------------------------------------------------------------------
# Picture geometry, in pixels
# ----------------------------------------------------------------------------

# The legend sits below the die, which keeps the die wide enough for the
# SRAM names to fit inside the line buffer banks
IMAGE_WIDTH    = 1200
MARGIN         = 16
LEGEND_GAP     = 24
ROW_PITCH      = 22
SWATCH         = 14
COLUMN_GAP     = 48

# Texts use the viewer's bitmap font at size 1, which advances 9.5 pixels a
# character with twofold oversampling. Legend columns are spaced with it.
FONT_SIZE      = 1
CHAR_WIDTH     = 9.5

# Units of a handful of cells would not show at this scale, so each of
# their cells is drawn as a square of at least this size, in um
SMALL_UNIT     = 50
MARK_SIZE      = 1.6


def fail(message):
    raise SystemExit(f"unit picture: FAIL, {message}")


def read_lef_files():
    script = (
        "if {[catch {source flow/settings.tcl} message]} { puts stderr $message; exit 1 }\n"
        "puts [join [concat $tech_lef $cell_lefs $macro_lefs] \\n]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"flow settings not read: {result.stderr.strip()}")
    files = result.stdout.split()
    if not files:
        fail("flow settings name no LEF files")
    return files


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        name = None
        properties = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            fail(f"LEF macro {name} has no CLASS or SIZE")
    return masters


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
POINT     = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, masters):
    text = open(path).read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if design is None or units is None or die is None or section is None:
        fail(f"{path} lacks DESIGN, UNITS, DIEAREA or COMPONENTS")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(corners) < 2:
        fail(f"die area of {path} not read")
    die_box = db.Box(min(x for x, _ in corners), min(y for _, y in corners),
                     max(x for x, _ in corners), max(y for _, y in corners))

    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        placement = PLACEMENT.search(statement)
        if words[0] != "-" or len(words) < 3 or placement is None:
            fail(f"component not read: {statement[:80]}")
        name = words[1].replace("\\", "")
        master = masters.get(words[2])
        if master is None:
            fail(f"component {name} has master {words[2]}, which no LEF file holds")
        width, height = (round(size * scale) for size in master["size"])
        if placement.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placement.group(1)), int(placement.group(2))
        components.append((name, master["class"], db.Box(x, y, x + width, y + height)))

    if len(components) != int(section.group(1)):
        fail(f"{len(components)} components read, the DEF announces {section.group(1)}")
    return design.group(1), scale, die_box, components


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(components):
    unit_of = {}
    for index, (_, instances, _) in enumerate(UNITS):
        for instance in instances:
            unit_of[instance] = index
    top_index = len(UNITS)

    cells = [[] for _ in range(len(UNITS) + 1)]
    macros = []
    spares = []
    skipped = {}
    for name, lef_class, box in components:
        skip = next((label for prefix, label in SKIPPED_CLASSES.items() if lef_class.startswith(prefix)), None)
        if skip:
            skipped[skip] = skipped.get(skip, 0) + 1
            continue
        if lef_class.startswith("BLOCK"):
            macros.append((name, box))
            continue
        if not lef_class.startswith("CORE"):
            fail(f"no drawing rule for {name}, LEF class {lef_class}")
        if name.startswith("spare_"):
            spares.append((name, box))
            continue
        if "/" not in name:
            cells[top_index].append(box)
            continue
        instance = name.split("/")[0]
        if instance not in unit_of:
            fail(f"cell {name} lies in {instance}, which has no colour")
        cells[unit_of[instance]].append(box)

    for (label, instances, _), boxes in zip(UNITS, cells):
        if not boxes:
            fail(f"no cells of {label} ({', '.join(instances)}) in the layout")
    if not macros:
        fail("no SRAM macros in the layout")
    return cells, macros, skipped, spares


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Canvas:

    def __init__(self, scale, die_box):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / scale
        self.top = self.layout.create_cell("units")
        self.styles = []

        # Picture coordinates: pixels right and down from the die's top left
        # corner, at a scale that fills the width with the die
        die = die_box.to_dtype(self.layout.dbu)
        self.pixel = (IMAGE_WIDTH - 2 * MARGIN) / die.width()
        self.origin = db.DPoint(die.left, die.top)
        self.die_height = die.height() * self.pixel

    def layer(self, fill, frame=None, frame_width=0, hollow=False):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, frame_width, hollow))
        return self.layout.layer(number, 0)

    def point(self, x, y):
        return db.DPoint(self.origin.x + x / self.pixel, self.origin.y - y / self.pixel)

    def box(self, layer, x, y, width, height):
        corner = self.point(x, y + height)
        box = db.DBox(corner.x, corner.y, corner.x + width / self.pixel, corner.y + height / self.pixel)
        self.top.shapes(layer).insert(box.to_itype(self.layout.dbu))

    def text(self, layer, string, position, halign=db.Text.HAlignLeft):
        text = db.DText(string, db.DTrans(position.x, position.y))
        text.halign = halign
        text.valign = db.Text.VAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, bottom):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, frame_width, hollow in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = frame_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(bottom + MARGIN)
        area = db.DBox(self.point(-MARGIN, height - MARGIN), self.point(IMAGE_WIDTH - MARGIN, -MARGIN))
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, 2, 0, area, False)


def draw(def_path, png_path, used_path=None):
    masters = read_masters(read_lef_files())
    design, scale, die_box, components = read_def(def_path, masters)
    cells, macros, skipped, spares = classify(components)
    used = set()
    if used_path:
        with open(used_path) as stream:
            used = {line.strip() for line in stream if line.strip()}
        unknown = used - {name for name, _ in spares}
        if unknown:
            fail(f"{len(unknown)} marked spares are not in the layout: {', '.join(sorted(unknown)[:3])}")

    canvas = Canvas(scale, die_box)
    colours = [colour for _, _, colour in UNITS] + [TOP_COLOUR]
    layers = [canvas.layer(colour) for colour in colours]
    macro_layer = canvas.layer(MACRO_FILL, MACRO_FRAME, 2)
    free_layer = canvas.layer(SPARE_FREE)
    used_layer = canvas.layer(SPARE_USED)
    die_layer = canvas.layer(MACRO_FRAME, MACRO_FRAME, 1, hollow=True)

    # The viewer marks each text's origin in its layer's colour, which white
    # hides. The text itself takes the text colour.
    text_layer = canvas.layer(0xffffff)

    # Cells and die
    mark = round(MARK_SIZE * scale)
    for layer, boxes in zip(layers, cells):
        small = len(boxes) < SMALL_UNIT
        for box in boxes:
            if small:
                box = box.enlarged(max(0, (mark - box.width()) // 2), max(0, (mark - box.height()) // 2))
            canvas.top.shapes(layer).insert(box)
    canvas.top.shapes(die_layer).insert(die_box)

    # Spare cells over the units, those that carry a patch larger and in red
    spare_mark = round(SPARE_MARK * scale)
    for name, box in spares:
        size = spare_mark if name in used else mark
        box = box.enlarged(max(0, (size - box.width()) // 2), max(0, (size - box.height()) // 2))
        canvas.top.shapes(used_layer if name in used else free_layer).insert(box)

    # SRAM macros, named one level a line
    for name, box in macros:
        canvas.top.shapes(macro_layer).insert(box)
        center = box.center().to_dtype(canvas.layout.dbu)
        canvas.text(text_layer, name.replace("/", "/\n"), center, db.Text.HAlignCenter)

    # Legend rows
    rows = []
    for (label, instances, _), boxes in zip(UNITS, cells):
        instance = instances[0] if len(instances) == 1 else os.path.commonprefix(instances) + "*"
        rows.append((label + (" *" if len(boxes) < SMALL_UNIT else ""), instance, f"{len(boxes):,}"))
    rows.append((TOP_LABEL, "no unit prefix", f"{len(cells[-1]):,}"))
    rows.append(("SRAM macros", "", f"{len(macros):,}"))
    row_layers = layers + [macro_layer]
    if spares:
        rows.append(("Spare cells, free *", "spare_*", f"{len(spares) - len(used):,}"))
        row_layers.append(free_layer)
    if used:
        rows.append((f"Spare cells, patch **", "spare_*", f"{len(used):,}"))
        row_layers.append(used_layer)

    label_x = SWATCH + CHAR_WIDTH
    instance_x = label_x + CHAR_WIDTH * (max(len(label) for label, _, _ in rows) + 2)
    count_x = instance_x + CHAR_WIDTH * (max(len(instance) for _, instance, _ in rows) + 2 +
                                         max(len(count) for _, _, count in rows))
    column_width = count_x + COLUMN_GAP
    per_column = (len(rows) + 1) // 2

    top = canvas.die_height + LEGEND_GAP
    title = f"{design}, {os.path.basename(def_path)}: standard cells coloured by unit"
    canvas.text(text_layer, title, canvas.point(0, top))
    top += ROW_PITCH * 1.5
    for column in range(2):
        left = column * column_width
        canvas.text(text_layer, "Unit", canvas.point(left + label_x, top))
        canvas.text(text_layer, "Instance", canvas.point(left + instance_x, top))
        canvas.text(text_layer, "Cells", canvas.point(left + count_x, top), db.Text.HAlignRight)
    for index, ((label, instance, count), layer) in enumerate(zip(rows, row_layers)):
        left = (index // per_column) * column_width
        y = top + ROW_PITCH * (index % per_column + 1)
        canvas.box(layer, left, y - SWATCH / 2, SWATCH, SWATCH)
        canvas.text(text_layer, label, canvas.point(left + label_x, y))
        canvas.text(text_layer, instance, canvas.point(left + instance_x, y))
        canvas.text(text_layer, count, canvas.point(left + count_x, y), db.Text.HAlignRight)

    # Notes
    y = top + ROW_PITCH * (per_column + 1.5)
    notes = []
    if any(len(boxes) < SMALL_UNIT for boxes in cells) or spares:
        notes.append(f"* Each cell of these rows is drawn as a {MARK_SIZE} um square.")
    if used:
        notes.append(f"** Each spare cell that carries the patch is drawn as a {SPARE_MARK} um square.")
    left_out = [f"{count:,} {label}" for label, count in sorted(skipped.items())]
    notes.append(f"Not drawn: {', '.join(left_out + ['supply straps'])}.")
    for note in notes:
        canvas.text(text_layer, note, canvas.point(0, y))
        y += ROW_PITCH

    canvas.save(png_path, y)
    if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
        fail(f"no image written to {png_path}")

    print(f"Unit picture: {png_path} from {def_path}, {os.path.getsize(png_path) // 1024} kB")
    for label, instance, count in rows:
        print(f"  {label:24s} {instance:16s} {count:>7s}")
    for label, count in sorted(skipped.items()):
        print(f"  {'not drawn, ' + label:41s} {count:7,d}")


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: picture_units.py LAYOUT.def OUT.png [MARKED_SPARES]")
    draw(*sys.argv[1:])


if __name__ == "__main__":
    main()
