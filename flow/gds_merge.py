#!/usr/bin/env python3
"""Streams the final DEF to GDS with the cells' own layouts (KLayout)."""

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
# the SRAM has no layout of its own, so it keeps its LEF abstract
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
layout.write(gds_file)
print(f"gds merge: {gds_file}, top {top.name}, {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
