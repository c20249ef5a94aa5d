# Kloof-TL1 GDS merge

import glob
import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


platform_dir = globals().get("platform")
def_path = globals().get("def_file")
out_path = globals().get("out")
allowed_empty = re.compile(globals().get("allow_empty") or "^$")
if not (platform_dir and def_path and out_path):
    fail("give def_file, out and platform with -rd")

# Take the layer map and reader options from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# Name every LEF by its full path, because the technology's paths count from the DEF's folder
# and a DEF read from elsewhere would lose its vias with a warning only.
lef_dir = os.path.join(platform_dir, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")]
for lef in lefs:
    if not os.path.isfile(lef):
        fail(f"no LEF {lef}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the routed design
layout = pya.Layout()
print(f"gds: reading {def_path}", flush=True)
layout.read(def_path, options)
top = layout.top_cell()
if top is None:
    fail("the DEF has no top cell")

# Empty the cells that the DEF made from LEF views, keeping vias and the top
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the standard cells' layouts into the emptied cells
gds_files = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if not gds_files:
    fail("no cell GDS in the platform")
for gds in gds_files:
    print(f"gds: merging {os.path.basename(gds)}", flush=True)
    layout.read(gds)

# Check that every cell under the top now has a layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not allowed_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Write the top and what it calls
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells() and layout.is_valid_cell_index(cell.cell_index()):
        if cell.is_top():
            cell.prune_cell()
print(f"gds: writing {out_path} ({len(list(top.called_cells()))} cells under {top.name})", flush=True)
layout.write(out_path)
print("gds: done")
