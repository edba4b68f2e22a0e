# GDS of a routed level

import os
import re

import pya


# A raised error makes the layout viewer exit with a failure, which
# sys.exit does not
def fail(message):
    raise RuntimeError(f"gds.py: {message}")


level = globals().get("level")
def_file = globals().get("def")
out_file = globals().get("out")
if not (level and def_file and out_file):
    fail("needs -rd level=NAME -rd def=FILE -rd out=FILE")

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
root = os.path.dirname(os.path.dirname(os.path.abspath(def_file)))

# Technology and every LEF by its full path. The platform's layer table
# counts its LEF files from the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lef_files.append(os.path.join(platform, "lef", "fakeram7_64x256.lef"))
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")]
if level == "hdrcache":
    lef_files.append(os.path.join(root, "hdr_slice", "views", "hdr_slice.lef"))
    gds_files.append(os.path.join(root, "hdr_slice", "final.gds"))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Read the routed DEF over the cells' abstracts
for path in lef_files + gds_files + [def_file]:
    if not os.path.exists(path):
        fail(f"missing {path}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Replace the abstracts by the cells' own layouts. A cell that appears in
# several files, as the kit's cells do in the slice's GDS, is the same in each.
# The via cells that the DEF reader makes are drawn already.
abstracts = {layout.cell(index).name for index in top.each_child_cell()}
abstracts = {name for name in abstracts if not name.startswith("VIA_")}
drawn = set()
for path in gds_files:
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    source = pya.Layout()
    source.read(path)
    drawn |= {cell.name for cell in source.each_cell()}
    layout.read(path, gds_options)
    print(f"gds: merged {path}")

# Only the SRAM stub may stay without a layout; its abstract is emptied, as
# the platform does for it
missing = sorted(name for name in abstracts if name not in drawn)
empty = [name for name in missing if re.match(r"fakeram", name)]
unknown = [name for name in missing if name not in empty]
if unknown:
    fail(f"no layout for {', '.join(unknown[:10])}")
for name in empty:
    layout.cell(name).clear()
    print(f"gds: {name} has no layout and is left empty")

# Keep only the level's own tree
for cell in list(layout.top_cells()):
    if cell.name != level:
        cell.prune_cell()
layout.write(out_file)
print(f"gds: wrote {out_file}, {layout.cells()} cells")
