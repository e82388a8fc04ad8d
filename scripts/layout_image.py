# Layout picture

import pya

# Show the final GDS with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Hide the cell outlines and the fill
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
width = int(width) if "width" in globals() else 900
height = int(width * 2 / 3)
view.save_image(png, width, height)
print(f"layout image: wrote {png} ({width} x {height})")
