import sys

import klayout.db as db
import klayout.lay as lay

changes_path, die_png, zoom_png = sys.argv[1:4]
caption = sys.argv[4] if len(sys.argv) > 4 else ""

# COLOURS
CELL = 0xd4d4d4
MACRO = 0x404040
ADDED = 0xd62728
REMOVED = 0x1f5fd6
RENAMED = 0xff8c00
WIRE = 0x00802b
KEPT_WIRE = 0x8fd19e
TEXT = 0x000000
BACKGROUND = 0xffffff
SOLID = 0
HOLLOW = 1
HATCHED = 5

# READ
die = None
macros = []
cells = []
added = []
removed = []
renamed = []
changed = []
removed_nets = []
nets = {}
new_wires = []
kept_wires = []
edited_wires = []


def box_of(fields):
    return db.DBox(*map(float, fields))


with open(changes_path) as changes:
    for number, line in enumerate(changes, 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "die" and len(fields) == 5:
                die = box_of(fields[1:5])
            elif kind == "cell" and len(fields) == 5:
                cells.append(box_of(fields[1:5]))
            elif kind == "macro" and len(fields) == 7:
                macros.append(box_of(fields[3:7]))
            elif kind == "added" and len(fields) == 7:
                added.append((fields[1], box_of(fields[3:7])))
            elif kind == "removed" and len(fields) == 7:
                removed.append((fields[1], box_of(fields[3:7])))
            elif kind == "renamed" and len(fields) == 8:
                renamed.append((fields[2], box_of(fields[4:8])))
            elif kind == "changed" and len(fields) == 8:
                changed.append((fields[1], box_of(fields[4:8])))
            elif kind == "removed_net" and len(fields) == 2:
                removed_nets.append(fields[1])
            elif kind == "net" and len(fields) == 4 and fields[2] in ("edited", "router"):
                nets[fields[1]] = fields[2]
            elif kind == "wire" and len(fields) == 8 and fields[1] in nets and fields[2] in ("new", "kept"):
                box = box_of(fields[4:8])
                if fields[2] == "kept":
                    kept_wires.append(box)
                else:
                    new_wires.append(box)
                    if nets[fields[1]] == "edited":
                        edited_wires.append(box)
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"eco_picture: {changes_path}:{number}: unparsed line: {line.strip()}")
if die is None or not cells or not macros:
    sys.exit(f"eco_picture: {changes_path} gives no die, cells or macros")
if not (added or removed or renamed or changed or nets):
    sys.exit(f"eco_picture: {changes_path} holds no change")
print(f"eco_picture: {len(added)} added, {len(removed)} removed, {len(renamed)} renamed,"
      f" {len(changed)} resized or moved, {len(nets)} nets rerouted with {len(new_wires)} new and {len(kept_wires)} kept wire shapes,"
      f" {len(removed_nets)} nets removed")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ECO")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top.shapes(layers[name])


for name, boxes in (("die", [die]), ("cells", cells), ("macros", macros), ("new_wires", new_wires),
                    ("kept_wires", kept_wires)):
    for box in boxes:
        shapes(name).insert(box)

# ZOOM WINDOW
# Bounding box of the cell changes and of the new wire shapes of the edited nets, with a margin of a tenth of its
# size and at least 20 um, kept inside the die. Nets that the detailed router changed elsewhere (pin access and
# spacing repairs, often a single via) are left to the die view, since they would widen the window to the whole
# die.
changes_box = db.DBox()
for box in edited_wires + [box for _, box in added + removed + renamed + changed]:
    changes_box += box
margin = max(20.0, 0.1 * max(changes_box.width(), changes_box.height()))
zoom = changes_box.enlarged(margin, margin) & die

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "1")
view.set_config("text-color", "#000000")
CHARACTER = 9  # pixels per character of that font
ROW = 20  # pixels per row below the drawing


def style(name, color, pattern, width, frame=None):
    shapes(name)
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0"
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def label(string, x, y):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.valign = db.VAlign.VAlignCenter
    return text


def rows(items, width):
    """Items (swatch layer or None, text) placed left to right in rows no wider than the image."""
    placed = [[]]
    x = 10
    for swatch, text in items:
        step = (20 if swatch else 0) + CHARACTER * len(text) + 20
        if x + step > width and placed[-1]:
            placed.append([])
            x = 10
        placed[-1].append((x, swatch, text))
        x += step
    return placed


def draw(png, window, width, numbered, title):
    pixel = window.width() / width
    edited = list(nets.values()).count("edited")

    # FOOT ROWS
    items = [("legend_added", f"added cells ({len(added)})"),
             ("legend_removed", f"removed cells ({len(removed)})"),
             ("legend_renamed", f"renamed cells ({len(renamed)})"),
             ("legend_wires", f"new wire of rerouted nets ({edited} edited, {len(nets) - edited} by the router alone)"),
             ("legend_kept", "their unchanged wire")]
    if changed:
        items.append(("legend_changed", f"resized or moved cells ({len(changed)})"))
    foot = [[(10, None, title)]] + rows(items, width)
    if numbered:
        foot += rows([(None, f"{index} {name.replace(chr(92), '')}")
                      for index, (name, _) in enumerate(added + changed, 1)], width)
    foot_height = ROW * len(foot) + 10
    height = int(round(width * window.height() / window.width())) + foot_height
    target = db.DBox(window.left, window.top - height * pixel, window.right, window.top)
    for name in ("foot", "foot_text", "legend_added", "legend_removed", "legend_renamed", "legend_wires",
                 "legend_kept", "legend_changed"):
        shapes(name).clear()
    shapes("foot").insert(db.DBox(target.left, target.bottom, target.right, window.bottom))
    for number, row in enumerate(foot):
        y = window.bottom - (ROW * number + 18) * pixel
        for x, swatch, text in row:
            left = window.left + x * pixel
            if swatch in ("legend_wires", "legend_kept"):
                shapes(swatch).insert(db.DBox(left, y - 1.5 * pixel, left + 14 * pixel, y + 1.5 * pixel))
            elif swatch:
                shapes(swatch).insert(db.DBox(left, y - 5 * pixel, left + 14 * pixel, y + 5 * pixel))
            shapes("foot_text").insert(label(text, left + (20 if swatch else 0) * pixel, y))

    # MARKS
    # Cells too small to see at this scale are drawn at least 8 pixels wide and high about their centres.
    for name, entries in (("added", added), ("changed", changed), ("removed", removed), ("renamed", renamed)):
        shapes("mark_" + name).clear()
        for _, box in entries:
            grow_x = max(0, 4 * pixel - box.width() / 2)
            grow_y = max(0, 4 * pixel - box.height() / 2)
            shapes("mark_" + name).insert(box.enlarged(grow_x, grow_y))
    shapes("numbers").clear()
    if numbered:
        for index, (_, box) in enumerate(added + changed, 1):
            right = max(box.right, box.center().x + 4 * pixel)
            top_edge = max(box.top, box.center().y + 4 * pixel)
            shapes("numbers").insert(label(str(index), right + 2 * pixel, top_edge + 4 * pixel))

    # LAYERS
    # Later entries are drawn over earlier ones. Texts take the view's text colour, and their frame colour is
    # the background's, which hides the mark at each text's origin.
    view.clear_layers()
    style("cells", CELL, SOLID, 1)
    style("macros", MACRO, HOLLOW, 2)
    style("die", MACRO, HOLLOW, 1)
    style("zoom", TEXT, HOLLOW, 1)
    style("kept_wires", KEPT_WIRE, SOLID, 1 if numbered else 2)
    style("new_wires", WIRE, SOLID, 2 if numbered else 3)
    style("mark_removed", REMOVED, HOLLOW, 2)
    style("mark_renamed", RENAMED, HOLLOW, 2)
    style("mark_changed", ADDED, HATCHED, 2)
    style("mark_added", ADDED, SOLID, 1, TEXT)
    style("numbers", TEXT, SOLID, 1, BACKGROUND)
    style("foot", BACKGROUND, SOLID, 1)
    style("legend_added", ADDED, SOLID, 1, TEXT)
    style("legend_removed", REMOVED, HOLLOW, 2)
    style("legend_renamed", RENAMED, HOLLOW, 2)
    style("legend_kept", KEPT_WIRE, SOLID, 1)
    style("legend_wires", WIRE, SOLID, 1)
    style("legend_changed", ADDED, HATCHED, 2)
    style("foot_text", TEXT, SOLID, 1, BACKGROUND)
    view.max_hier()
    view.save_image_with_options(png, width, height, 0, 0, 0, target, False)
    print(f"eco_picture: {png} ({width} x {height} px, {window.width():.0f} x {window.height():.0f} um)")


# DIE
shapes("zoom").insert(zoom)
draw(die_png, die.enlarged(die.width() * 0.01, die.width() * 0.01), 1000, False, caption)

# ZOOM
# The window is widened or heightened about its centre to an aspect ratio between square and 2:1.
shapes("zoom").clear()
ratio = min(1.0, max(0.5, zoom.height() / zoom.width()))
if zoom.height() < zoom.width() * ratio:
    zoom = zoom.enlarged(0, (zoom.width() * ratio - zoom.height()) / 2)
else:
    zoom = zoom.enlarged((zoom.height() / ratio - zoom.width()) / 2, 0)
draw(zoom_png, zoom, 1000, True, f"{caption}, detail" if caption else "detail")
