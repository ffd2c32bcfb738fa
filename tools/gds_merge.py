# ============================================================================
# gds_merge.py : level GDS from its DEF and the cells' layouts
# ============================================================================

# Run by KLayout (klayout -zz -r), with -rd platform, def, out, block_lef
# and block_gds. The layer map is the one of the platform's technology file,
# read at run time; the LEF files are named here with full paths, since the
# technology file counts its own from the DEF's folder.

import os
import re
import sys

import pya

platform   = platform
def_file   = def_file
out_file   = out
block_lefs = block_lef.split()
block_gds  = block_gds.split()

# ----------------------------------------------------------------------------
# Technology and LEF files
# ----------------------------------------------------------------------------

technology = pya.Technology.create_technology("asap7_merge")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for sram in ("fakeram7_128x64", "fakeram_256x128", "fakeram7_2048x39", "fakeram_256x64"):
    lef_files.append(os.path.join(platform, "lef", f"{sram}.lef"))
lef_files += [os.path.abspath(name) for name in block_lefs]

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
            for flavour in ("R", "L", "SL")]

# The SRAMs have no layout: their cells stay empty, as black boxes.
allow_empty = re.compile(r"^fakeram")

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

options = technology.load_layout_options
config  = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds merge: read {def_file}, top cell {top.name}, dbu {layout.dbu}")

# Cells made from LEF macros hold abstracts only; they are emptied and take
# their layout from the GDS files below. Via cells keep their geometry.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") \
            and not cell.name.startswith("via"):
        cell.clear()
        placed.add(cell.name)

# ----------------------------------------------------------------------------
# Layouts of the cells and blocks
# ----------------------------------------------------------------------------

filled = set()


def copy_into(target, source_layout, source_cell):
    """Copies the shapes and instances of source_cell into target by name."""
    for index in source_layout.layer_indexes():
        shapes = source_cell.shapes(index)
        if shapes.is_empty():
            continue
        target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = cell_for(source_layout, instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)


def cell_for(source_layout, source_cell):
    """The cell of this name in the level's layout, filled once."""
    name = source_cell.name
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
    if name not in filled and cell.is_empty():
        copy_into(cell, source_layout, source_cell)
        filled.add(name)
    return cell


# Blocks first, so their own copies of the cells serve where they match.
for path in block_gds + cell_gds:
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        source.transform(pya.ICplxTrans(source.dbu / layout.dbu))
        source.dbu = layout.dbu
    for source_cell in source.each_cell():
        if source_cell.name in placed and source_cell.name not in filled:
            cell_for(source, source_cell)
    print(f"gds merge: took cells from {path}")

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------

missing = sorted(name for name in placed
                 if name not in filled and not allow_empty.match(name)
                 and layout.cell(name).is_empty())
if missing:
    print(f"gds merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

empty = sorted(name for name in placed if name not in filled)
print(f"gds merge: {len(filled)} cells filled, left empty: {' '.join(empty)}")

layout.write(out_file)
print(f"gds merge: wrote {out_file}")
