import pya

# the merged GDS as drawn, every layer, both blocks included
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 760)
print("wrote %s" % png)
