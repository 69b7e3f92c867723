# Streams a DEF with the kit's cell layouts:
#   klayout -zz -r merge_gds.py -rd def_file=.. -rd lefs=.. -rd gds=.. -rd lyt=.. -rd out=..
# The LEF paths are given in full, since those of the technology file count from the DEF's folder.

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
# cells of the DEF come in empty and take their layout from the kit's GDS below
options.lefdef_config.macro_resolution_mode = 2
# The kit's technology file writes the DEF's placement regions on a layer that its layer map lacks.
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = set(layout.cell(index).name for index in top.called_cells())

for path in gds.split():
    layout.read(path)

missing = sorted(name for name in used if layout.cell(name).is_empty())
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(missing[:20]))

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print("merged %s: %d cells, into %s" % (top.name, len(used), out))
