#!/usr/bin/env python3
# =============================================================================
# gds.py : routed DEF merged with the kit's cell layouts
# =============================================================================

import os
import sys

import klayout.db as kdb

def_path, gds_path = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Layer numbers follow the kit's stream map, which puts pins on datatype 2
# and their labels on datatype 25.
config = kdb.LEFDEFReaderConfiguration()
config.paths_relative_to_cwd = True
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(kit, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "lef", "sg13g2_stdcell.lef"),
]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.join(kit, "gds", "sg13g2_stdcell.gds")]

# Memories and hardened partitions, by their LEF and GDS
config.lef_files += os.environ.get("MACRO_LEFS", "").split()
config.macro_layout_files += os.environ.get("MACRO_GDS", "").split()

# Every placed cell takes its drawn layout, never its LEF abstract.
config.macro_resolution_mode = 2

options = kdb.LoadLayoutOptions()
options.lefdef_config = config

layout = kdb.Layout()
layout.read(def_path, options)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

tops = [cell for cell in layout.top_cells()]
design = [cell for cell in tops if cell.name == os.environ.get("TOP", cell.name)]
if len(design) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
top = design[0]

# Library cells that the design does not place are dropped.
for cell in tops:
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() or child.is_ghost_cell():
        empty.append(child.name)
if empty:
    sys.exit(f"cells without a drawn layout: {' '.join(sorted(empty))}")

# No dates in the library and structure headers, so that the same layout
# gives the same file
save_options = kdb.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"gds: {top.name}, {sum(1 for _ in top.each_child_cell())} cells used, written to {gds_path}")
