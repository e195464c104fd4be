# Picture of the final GDS: signal wire on M2 to M7, each metal in a colour of its own, inside
# the die outline. Supply straps are left out by their width, and the SRAMs, which have no
# GDS of their own, show as the gaps in the wiring.
# (klayout -zz -rd gds=GDS -rd png=PNG [-rd width=PIXELS] -r scripts/gds_picture.py)
import pya

# GDS layer numbers of the kit's metals, drawn from the lowest up
LAYERS = [
    ("M2", 20, "#c6dbef"), ("M3", 30, "#a1d99b"), ("M4", 40, "#fdae6b"),
    ("M5", 50, "#de2d26"), ("M6", 60, "#756bb1"), ("M7", 70, "#08306b"),
]
OUTLINE = 200
STRAP_WIDTH_UM = 0.1

width = int(globals().get("width", "1600"))
source = pya.Layout()
source.read(gds)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
strap = int(STRAP_WIDTH_UM / source.dbu)

# Routing lies in the top cell itself; the cells' own metal is not drawn
for name, number, colour in LAYERS:
    source_layer = source.find_layer(number, 0)
    target = picture.layer(number, 0)
    if source_layer is None:
        raise SystemExit(f"no {name} in {gds}")
    for shape in top.shapes(source_layer).each():
        box = shape.bbox()
        if min(box.width(), box.height()) < strap:
            canvas.shapes(target).insert(box)

outline = picture.layer(OUTLINE, 0)
canvas.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "picture"
for name, number, colour in LAYERS + [("outline", OUTLINE, "#000000")]:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if number == OUTLINE else 0
    node.width = 2 if number == OUTLINE else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
box = top.dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
