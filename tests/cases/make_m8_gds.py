#!/usr/bin/env python3
"""Writes a one-cell GDS with a single M8 box: a bad input for check_stack.py."""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_stack")
metal8 = layout.layer(80, 0)
metal1 = layout.layer(19, 0)
top.shapes(metal1).insert(kdb.Box(0, 0, 1000, 100))
top.shapes(metal8).insert(kdb.Box(0, 0, 1000, 400))
layout.write(sys.argv[1])
