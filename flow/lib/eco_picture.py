# layout picture of an ECO from its GDS, with the cells that the start lacks marked, or those whose names match
# a pattern
# run as: klayout -zz -rd gds=TOP.gds -rd final_def=TOP.def -rd start_def=START.def -rd png=OUT.png -r eco_picture.py
# or with -rd mark=REGEX in place of start_def
import re

import pya


def components(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text.split('\nCOMPONENTS', 1)[1].split('END COMPONENTS')[0]
    found = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)', section, re.M):
        found[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return found


final = components(final_def)
if 'mark' in globals():
    added = [(x, y) for name, (master, x, y) in final.items() if re.match(mark, name)]
else:
    start = components(start_def)
    added = [(x, y) for name, (master, x, y) in final.items()
             if name not in start and not master.startswith('sg13g2_fill')]

view = pya.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# markers: 12 um squares, so that a single cell shows at this scale
marker = layout.layer(pya.LayerInfo(250, 0, 'eco_added'))
for x, y in added:
    top.shapes(marker).insert(pya.DBox(x - 4.0, y - 4.0, x + 8.0, y + 8.0))

view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    source = layer.source_layer, layer.source_datatype
    layer.visible = source in ((8, 0), (126, 0), (250, 0)) or layer.source_layer == 189
    if source == (250, 0):
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff2020
        layer.dither_pattern = 0
view.zoom_fit()
view.save_image(png, 1200, 900)
print(f'picture: {len(added)} cells marked')
