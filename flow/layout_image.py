# Layout picture for the README
import os
import pya

def_path = os.environ["RSD_DEF"]
png_path = os.environ["RSD_PNG"]
lefs = os.environ["RSD_LEFS"].split()

# Read cells and macros; the signal wiring only where RSD_WIRES is 1 (the
# routed picture), the power grid never
wires = os.environ.get("RSD_WIRES", "0") == "1"
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = wires
options.lefdef_config.produce_via_geometry = wires
options.lefdef_config.produce_obstructions = False

# Draw the whole die
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_path, 1000, 720)
print(f"layout_image: wrote {png_path}")
