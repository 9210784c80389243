# GDS of one level: its routed DEF with the cells' and macros' own layouts
# klayout -zz -rd routed=DEF -rd out=GDS -rd lefs="LEF .." -rd layouts="GDS .." -r flow/lib/gds.py

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# Each macro of the DEF takes the layout of the same name from these files,
# so the LEF abstracts stay out of the GDS.
libraries = []
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(os.path.abspath(routed), options)

# The SRAMs hold empty bit-cell placeholders, which are no fault.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
missing = [cell.name for cell in layout.each_cell()
           if cell.is_ghost_cell() or (cell.is_empty() and not placeholder.match(cell.name))]
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(sorted(missing)[:10]))

layout.write(out)
print("gds: wrote %s, top cell %s" % (out, layout.top_cell().name))
