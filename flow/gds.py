# ==========================================================================
# gds.py  GDS merge of the routed DEF with the kit's cells
# ==========================================================================

import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds.py FINAL.def FINAL.gds")
def_file, gds_file = sys.argv[1:]

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
stdcell_gds = os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
sram_dir = os.path.join(pdk, "libs.ref", "sg13g2_sram")

# --------------------------------------------------------------------------
# Masters used by the DEF
# --------------------------------------------------------------------------

masters = set()
with open(def_file) as text:
    in_components = False
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if found:
                masters.add(found.group(1))
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13"))

# --------------------------------------------------------------------------
# Technology and reader settings
# --------------------------------------------------------------------------

# LEF and map paths are given whole. The technology's own paths count from
# the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
lefdef.read_lef_with_def = False

# Cell layouts stand in for the LEF views of the macros.
cell_layouts = []
for path in [stdcell_gds] + [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]:
    cells = db.Layout()
    cells.read(path)
    cell_layouts.append(cells)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

# --------------------------------------------------------------------------
# Merge
# --------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit("gds.py: %d top cells after reading %s" % (len(top), def_file))
top = top[0]

# Every placed master must come with its own layout.
missing = []
for cell in layout.each_cell():
    if cell.name in masters and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit("gds.py: no layout for %s" % " ".join(sorted(missing)))

layout.write(gds_file)
print("gds.py: %s, top cell %s, %d masters (%d SRAMs), %d cells in all"
      % (gds_file, top.name, len(masters), len(srams), layout.cells()))
