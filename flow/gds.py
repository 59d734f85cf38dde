# GDS merge

# Run as klayout -zz -r flow/gds.py, with the settings below given by -rd.
import os
import re
import sys

import pya

# Settings passed with -rd
def_path = globals().get("def")
gds_path = globals().get("gds")
lefs = globals().get("lefs", "").split()
libraries = globals().get("libraries", "").split()
macro_gds = globals().get("macro_gds", "").split()
map_file = globals().get("map")
picture = globals().get("picture", "")
layer_properties = globals().get("layer_properties", "")

for path in [def_path, map_file, *lefs, *libraries, *macro_gds]:
    if not path or not os.path.isfile(path):
        print(f"gds: FAIL, {path} is missing")
        sys.exit(1)

# Read the DEF over the technology, cell and SRAM LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(map_file)
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.produce_fills = True
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: read {def_path}, top cell {top.name}, {len(list(top.each_inst()))} instances")

# Replace each cell abstract with its drawn cell; vias of the DEF stay as they are
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.name in macros}
replaced = set()
for library in libraries + macro_gds:
    source = pya.Layout()
    source.read(library)
    for name, cell in abstracts.items():
        if name in replaced or not source.has_cell(name):
            continue
        cell.clear()
        cell.copy_tree(source.cell(name))
        replaced.add(name)
    print(f"gds: {library} drawn, {len(replaced)} of {len(abstracts)} cells so far")

missing = sorted(set(abstracts) - replaced)
if missing:
    print(f"gds: FAIL, no drawn cell for {', '.join(missing[:10])}")
    sys.exit(1)

# Copy SRAM pin shapes onto the drawing layers
# The macros draw some pins on the pin purpose alone, so the top's wires would end on nothing
# drawn. Metal 1 to 4 get the pin shapes copied from datatype 16 to 20.
macro_names = {os.path.splitext(os.path.basename(path))[0] for path in macro_gds}
for name in sorted(macro_names & replaced):
    cell = layout.cell(name)
    copied = 0
    for number in (68, 69, 70, 71):
        pins = layout.find_layer(number, 16)
        if pins is None:
            continue
        drawing = layout.layer(number, 20)
        for shape in cell.shapes(pins).each():
            cell.shapes(drawing).insert(shape)
            copied += 1
    print(f"gds: {name}, {copied} pin shapes copied to drawing")

# Remove cells left unused by the replacement
layout.cleanup()
layout.write(gds_path)
print(f"gds: wrote {gds_path}")

# Picture of the routed layout, metals and outline only
if picture:
    shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
    view = pya.LayoutView()
    view.load_layout(gds_path)
    if layer_properties and os.path.isfile(layer_properties):
        view.load_layer_props(layer_properties)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 1240)
    print(f"gds: wrote {picture}")
