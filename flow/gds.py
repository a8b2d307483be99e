import os
import re
import sys
from pathlib import Path

import klayout.db as db

flow_home = Path(os.environ["FLOW_HOME"])
platform = flow_home / "platforms" / "asap7"
out = Path(sys.argv[1])
top = "rcu"

# technology and layer map from the kit's KLayout setup, with the LEF files given by full path
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [platform / "lef" / f"{name}.lef" for name in ("fakeram7_128x64", "fakeram7_256x34", "fakeregfile_64x64", "fakeregfile_32x46")]
for lef in lefs:
    if not lef.exists():
        sys.exit(f"gds: missing {lef}")
options.lefdef_config.lef_files = [str(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(str(out / "route.def"), options)
top_index = layout.cell(top).cell_index()

# the cells' drawn layout replaces their LEF abstracts; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# The kit ships no layout for the fake memories, so they stay empty cells, as in the kit's own flow.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(str(out / "route.gds"))
print(f"gds: wrote {out / 'route.gds'}")
