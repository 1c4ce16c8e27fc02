import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
    f"{platform}/lef/fakeram7_128x64.lef",
]
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)

# cell views from the kit's GDS replace the LEF abstracts
for flavor in ("L", "R", "SL"):
    cells = db.Layout()
    cells.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")
    for cell in cells.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.is_top():
            continue
        target.clear()
        target.copy_tree(cell)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if missing:
    print(f"cells without a view: {' '.join(sorted(missing)[:20])}")
# The kit ships no layout for the macros, so their cells stay empty, as
# black boxes known by their LEF pins. Streamed from the LEF, the abstract's
# pins and supply bars would be judged as drawn metal (M4.S.2 inside every
# slot-buffer and schedule macro).
for cell in layout.each_cell():
    if cell.name.startswith("fake"):
        cell.clear()

layout.write(gds_file)
print(f"wrote {gds_file}")
