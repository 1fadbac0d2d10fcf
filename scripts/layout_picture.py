# klayout -b -r scripts/layout_picture.py -rd def_file=X.def -rd lef_files="A.lef B.lef"
#     -rd gds_files="A.gds" -rd layer_properties=asap7.lyp -rd png=X.png
#     -rd highlight='*pipe_*' -rd size=400
import fnmatch
import pya

config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files.split()
config.macro_layout_files = gds_files.split()
config.macro_resolution_mode = 2
config.read_lef_with_def = False
config.produce_instance_names = True
config.instance_property_name = "name"
options = pya.LoadLayoutOptions()
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()

# instances that match the pattern, as filled boxes on a layer of their own
layout = view.cellview(index).layout()
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(1000, 0, "highlight"))
for instance in top.each_inst():
    name = instance.property("name")
    if name is not None and fnmatch.fnmatchcase(str(name).replace("\\", ""), highlight):
        top.shapes(marker).insert(instance.bbox())
node = pya.LayerPropertiesNode()
node.source = "1000/0"
node.fill_color = 0xd02020
node.frame_color = 0xd02020
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.zoom_fit()
height = int(size)
box = top.dbbox()
view.save_image(png, max(1, int(height * box.width() / box.height())), height)
