import pya

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(lyp)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()

# PICTURE
# At most 700 pixels wide and tall, in the die's proportions.
box = view.active_cellview().cell.dbbox()
scale = 700.0 / max(box.width(), box.height())
view.save_image(png, int(box.width() * scale), int(box.height() * scale))
