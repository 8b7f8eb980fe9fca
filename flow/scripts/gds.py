"""Stream out the routed block"""

import os
import re
import sys

import klayout.db as db

build = os.environ["FLOW_BUILD"]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = "foglia_ccp"
final = os.path.join(build, "final")
print("gds: reading the platform lists", flush=True)
platform = open(os.path.join(build, "platform", "platform.tcl")).read()


def tcl_list(name):
    found = re.search(r"^set %s \{(.*)\}$" % name, platform, re.M)
    if not found:
        sys.exit("gds: %s missing from platform.tcl" % name)
    return found.group(1).split()


def tcl_value(name):
    found = re.search(r"^set %s (\S+)$" % name, platform, re.M)
    if not found:
        sys.exit("gds: %s missing from platform.tcl" % name)
    return found.group(1)


# Read the DEF with absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, and a
# DEF read from elsewhere would silently lose its vias.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tcl_value("tech_lef")] + tcl_list("cell_lefs") + tcl_list("macro_lefs")
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(final, top + ".def"), options)
top_index = layout.cell(top).cell_index()
print("gds: DEF read, %d cells" % layout.cells(), flush=True)

# Replace the LEF views with the cells' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
flavors = [os.path.basename(lef).split("_")[2] for lef in tcl_list("cell_lefs")]
for flavor in flavors:
    path = os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor)
    print("gds: merging", path, flush=True)
    layout.read(path)

# Keep the top's tree only
out = db.Layout()
out.dbu = layout.dbu
out.create_cell(top).copy_tree(layout.cell(top))

# Check for empty and orphan cells
# The memories are abstract stand-ins with no layout of their own.
macros = set(os.path.splitext(os.path.basename(lef))[0] for lef in tcl_list("macro_lefs"))
errors = 0
for cell in out.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print("gds: ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit("gds: %d errors" % errors)

path = os.path.join(final, top + ".gds")
out.write(path)
print("gds: wrote %s, %d cells" % (path, out.cells()))
