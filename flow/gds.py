# Final GDS: the routed DEF streamed with the kit's layer map, the cells taken from the kit's GDS

import os
import sys

import klayout.db as db

settings = {name: value for name, value in globals().items() if name in ("def_file", "gds_out", "lyt", "lefs", "cell_gds", "top")}
missing = {"def_file", "gds_out", "lyt", "lefs", "cell_gds", "top"} - set(settings)
if missing:
    sys.exit(f"gds.py: missing -rd {', '.join(sorted(missing))}")

technology = db.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to a platform folder, so every LEF is given here
# with its full path, or the vias of the routing are dropped with only a warning.
lefdef.lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
lefdef.read_lef_with_def = False

# Cells come from the kit's GDS; a macro without one (the SRAM) keeps only its LEF pins.
libraries = []
for path in settings["cell_gds"].split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(settings["def_file"], options)
top = layout.top_cell()
if top.name != settings["top"]:
    sys.exit(f"gds.py: top cell is {top.name}, not {settings['top']}")

# Every placed cell must have come with shapes, except the SRAM
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
if empty:
    sys.exit(f"gds.py: cells without layout: {' '.join(empty[:20])}")

layout.write(settings["gds_out"])
print(f"gds.py: wrote {settings['gds_out']} with {layout.cells()} cells")
