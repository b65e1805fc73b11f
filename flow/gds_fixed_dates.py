# Rewrites a GDS without the time of writing, so that a layout built again from
# the same inputs gives the same bytes, and the sign-off's hashes of a block's
# GDS hold across rebuilds.
#   klayout -zz -rd gds=FILE -r flow/gds_fixed_dates.py
import os
import sys

import pya

path = gds  # noqa: F821 (given by klayout -rd)
layout = pya.Layout()
layout.read(path)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
temporary = path + ".dates"
layout.write(temporary, options)
if os.path.getsize(temporary) == 0:
    sys.exit("gds_fixed_dates: empty output for " + path)
os.replace(temporary, path)
