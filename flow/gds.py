import os
import re

import pya

# Run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd platform_dir=DIR -rd vts="L R SL" -r flow/gds.py
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")
flavors = vts.split()

# TECHNOLOGY
# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere silently loses
# its vias. The LEFs are therefore given here with full paths.
tech = pya.Technology()
tech.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavors]
lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram7_256x256", "fakeregfile_128x64", "fakeregfile_64x64")]
for lef in lefs:
    if not os.path.isfile(lef):
        raise RuntimeError(f"missing LEF {lef}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"top cell {top.name}, {top.child_instances()} instances")

# The DEF reader fills each cell with its LEF abstract. Those are cleared so the cells' GDS takes their place,
# and cells are kept as instances. Vias from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for vt in flavors:
    gds = os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds")
    if not os.path.isfile(gds):
        raise RuntimeError(f"missing GDS {gds}")
    layout.read(gds)

# Merging the cell libraries adds their unused cells as further top cells, so only the design's tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

# CHECKS
# The SRAM macros ship no layout and stay empty, as black boxes. Any other empty cell is an error.
macros = re.compile(r"fake(ram|regfile)\w*$")
errors = 0
for cell in result.each_cell():
    if cell.name == top.name:
        continue
    if cell.is_empty():
        if macros.match(cell.name):
            print(f"{cell.name}: no layout, kept as a black box")
        else:
            print(f"ERROR {cell.name}: no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR {cell.name}: placed nowhere")
        errors += 1
if errors:
    raise RuntimeError(f"{errors} errors, {gds_file} not written")

# No time stamps, so that two builds of one layout give the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)
print(f"wrote {gds_file}")
