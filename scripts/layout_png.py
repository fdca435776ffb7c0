# Run as: klayout -zz -rd gds=FILE -rd png=FILE -rd lyp=FILE -rd width=900 -r scripts/layout_png.py
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
box = view.active_cellview().cell.dbbox().enlarged(20.0, 20.0)
pixels = int(width)
height = max(1, int(round(pixels * box.height() / box.width())))
view.save_image_with_options(png, pixels, height, 0, 0, 0, box, False)
print(f"wrote {png} ({pixels} x {height})")
