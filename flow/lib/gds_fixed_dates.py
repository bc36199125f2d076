# A GDS carries the date it was written in every library and cell record, so two merges of the same layout
# would differ as files, and a level's sign-off report would no longer match its parent's GDS. The merged
# layout is written again without dates.
import pya

layout = pya.Layout()
layout.read(gds)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds + ".fixed", options)
