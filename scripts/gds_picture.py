#!/usr/bin/env python3
# ======================================================================
# gds_picture.py : PNG picture of a GDS with KLayout
# ======================================================================

# usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png WIDTH HEIGHT

import sys

import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: gds_picture.py LAYOUT.gds PICTURE.png WIDTH HEIGHT")
layout, picture = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])

view = lay.LayoutView()
view.load_layout(layout, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
