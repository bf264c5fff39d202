import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path, shown = sys.argv[1], sys.argv[2], sys.argv[3:]

# Class, fill colour, dither pattern (0 solid, 5 hatched), drawn in this order. Classes named
# after the two paths are the only ones shown, all of them by default.
styles = [
    ("die", 0xffffff, 1),
    ("cell", 0xa8bedf, 0),
    ("halo", 0xf0b400, 0),
    ("macro", 0x505050, 0),
    ("blockage", 0xc04040, 5),
    ("strap", 0x30a030, 0),
    ("pin", 0x000000, 0),
    ("spare", 0xe0109a, 0),
    ("label", 0x000000, 0),
]

picture = db.Layout()
top = picture.create_cell("nrutx")
layers = {name: picture.layer(db.LayerInfo(number, 0, name)) for number, (name, _, _) in enumerate(styles, 1)}
with open(boxes_path) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "units":
            picture.dbu = 1.0 / int(fields[1])
            continue
        if fields[0] == "label":
            label = db.Text(fields[3], int(fields[1]), int(fields[2]))
            label.size = round(3.0 / picture.dbu)
            label.valign = db.Text.VAlignCenter
            top.shapes(layers["label"]).insert(label)
            continue
        top.shapes(layers[fields[0]]).insert(db.Box(*map(int, fields[1:5])))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.show_layout(picture, True)
for node in view.each_layer():
    for name, color, pattern in styles:
        if picture.get_info(node.layer_index()).name == name:
            node.fill_color = 0xff000000 | color
            node.frame_color = 0xff000000 | (0x000000 if name == "die" else color)
            node.dither_pattern = pattern
            node.visible = not shown or name in shown
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1300)
