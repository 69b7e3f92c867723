# Read-back of one level's GDS view against its LEF and the layers the level may use:
#   klayout -zz -r read_gds.py -rd design=.. -rd gds=.. -rd final_gds=.. -rd lef=.. -rd lyt=..
#     -rd kit_gds=.. -rd top_layer=.. -rd summary=..

import filecmp
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

lines = []
failures = []


def note(text):
    lines.append(text)


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def finish():
    lines.append("result " + ("FAIL" if failures else "PASS"))
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def read_layout(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def layers_in_use(layout):
    used = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    block = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (macro, macro), text, re.M | re.S)
    if not block:
        raise ValueError("%s: no MACRO %s" % (path, macro))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1), re.M)
    if not size:
        raise ValueError("%s: MACRO %s has no SIZE" % (path, macro))
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", block.group(1), re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise ValueError("%s: ORIGIN %s %s, not 0 0" % (path, origin.group(1), origin.group(2)))
    return float(size.group(1)), float(size.group(2))


# Metal and via layers of the kit's map up to the level's top metal. Vn joins Mn and Mn+1, and
# V0 lies under M1 in the cells.
def routing_layers(lyt_path, top_metal):
    map_text = ElementTree.parse(lyt_path).getroot().findtext("reader-options/lefdef/layer-map")
    if not map_text:
        raise ValueError("%s: no LEF/DEF layer map" % lyt_path)
    allowed = set()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", map_text):
        kind = re.match(r"(M|V)(\d+)(\.\w+)?$", name)
        if kind:
            highest = top_metal if kind.group(1) == "M" else top_metal - 1
            if int(kind.group(2)) <= highest:
                allowed.add((int(layer), int(datatype)))
        elif name in ("BOUNDARY", "DIEAREA"):
            allowed.add((int(layer), int(datatype)))
    if "'M%d :" % top_metal not in map_text:
        raise ValueError("%s: no M%d in the layer map" % (lyt_path, top_metal))
    return allowed


def layer_names(layers):
    return " ".join("%d/%d" % layer for layer in sorted(layers))


# Hand-off copy
if not filecmp.cmp(gds, final_gds, shallow=False):
    fail("%s differs from %s" % (gds, final_gds))
else:
    note("gds %s, same as the final layout" % gds)

# Top cell
try:
    layout = read_layout(gds)
except Exception as error:
    fail("reading %s: %s" % (gds, error))
    finish()
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail("top cells %s, expected %s alone" % (" ".join(tops) or "none", design))
    finish()
top = layout.top_cell()
note("top_cell %s, dbu %g um" % (design, layout.dbu))

# Outline against the abstract
try:
    width, height = lef_size(lef, design)
except (OSError, ValueError) as error:
    fail(str(error))
    finish()
outline = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
if abs(outline.width() * layout.dbu - width) > 1e-9 or abs(outline.height() * layout.dbu - height) > 1e-9:
    fail("LEF SIZE %g BY %g is off the %g um grid" % (width, height, layout.dbu))
box = top.bbox()
if box == outline:
    note("bbox %s um, equal to the LEF SIZE %g BY %g" % (top.dbbox(), width, height))
else:
    fail("bbox %s um, LEF SIZE %g BY %g" % (top.dbbox(), width, height))
    for index in layout.layer_indexes():
        layer_box = top.bbox_per_layer(index)
        if layer_box.empty() or outline.contains(layer_box.p1) and outline.contains(layer_box.p2):
            continue
        beyond = max(outline.left - layer_box.left, outline.bottom - layer_box.bottom,
                     layer_box.right - outline.right, layer_box.top - outline.top)
        info = layout.get_info(index)
        note("  layer %d/%d reaches %g um past the outline: %s" % (
            info.layer, info.datatype, beyond * layout.dbu, top.dbbox_per_layer(index)))

# Layers: the kit's cell layers and the metal stack up to the level's top metal
try:
    top_metal = int(re.fullmatch(r"M(\d+)", top_layer).group(1))
    allowed = routing_layers(lyt, top_metal)
    for path in kit_gds.split():
        allowed |= layers_in_use(read_layout(path))
except Exception as error:
    fail("allowed layers: %s" % error)
    finish()
used = layers_in_use(layout)
extra = used - allowed
if extra:
    fail("layers beyond %s and the kit's cells: %s" % (top_layer, layer_names(extra)))
else:
    note("layers %d in use, all within %s and the kit's cells" % (len(used), top_layer))

# Every cell referenced has a layout
called = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in called if cell.is_ghost_cell() or cell.is_empty())
if top.is_empty():
    empty.insert(0, design)
if empty:
    fail("%d cells without a layout: %s" % (len(empty), " ".join(empty[:20])))
else:
    note("cells %d referenced, none empty" % len(called))

finish()
