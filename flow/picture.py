# Layout to PNG with KLayout: klayout -zz -r flow/picture.py -rd def_file=... -rd png_file=... [-rd routing=1]
import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

# Cells and macros, and signal wires when asked: the grid's straps would cover everything
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = globals().get("routing", "0") == "1"
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
