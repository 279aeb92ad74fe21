import pya

# Run as: klayout -zz -rd gds_file=GDS -rd png=PNG [-rd picture_width=N] -r flow/route_image.py
# The routed layout from M4 up, drawn from the GDS. The fakeram views are empty, so the macros show as the
# gaps that their blockages leave in the lower routing.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.load_layout(gds_file, True)
view.clear_layers()
view.set_config("text-visible", "false")

layers = [
    ("M4", 40, 0x4f7fbf),
    ("M5", 50, 0x3fa05f),
    ("M6", 60, 0xbf6fbf),
    ("M7", 70, 0xd08f2f),
    ("M8", 80, 0x9f9f9f),
    ("M9", 90, 0x606060),
]
for name, number, color in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
pixels = int(globals().get("picture_width", "900"))
view.save_image(png, pixels, round(pixels * 1.6))
