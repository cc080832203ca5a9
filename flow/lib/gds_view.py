import sys

import klayout.db as db

# the flow's stream carries the date of its run in every library and structure header
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
