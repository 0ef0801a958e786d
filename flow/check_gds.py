import re
import sys
from collections import Counter

import pya

CUT_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0),
              "V6": (65, 0), "V7": (75, 0), "V8": (85, 0), "V9": (95, 0)}


def section(text, name):
    found = re.search(r"^%s .*?$(.*?)^END %s" % (name, name), text, re.M | re.S)
    return found.group(1) if found else ""


# cut layer of every via
with open(tech_lef) as lef:
    via_cut = {name: cut for name, cut in re.findall(r"^VIA (\S+).*?^\s*LAYER (V\d)\b", lef.read(), re.M | re.S)}
with open(in_def) as def_file:
    text = def_file.read()
for entry in section(text, "VIAS").split(";"):
    named = re.match(r"\s*-\s+(\S+)", entry)
    cut = re.search(r"\b(V\d)\b", entry)
    if named and cut:
        via_cut[named.group(1)] = cut.group(1)

# vias of the signal routing and cells in the DEF
def_vias = Counter()
for token in re.findall(r"\)\s+(\S+)", section(text, "NETS")):
    if token in via_cut:
        def_vias[via_cut[token]] += 1
def_cells = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)\s", section(text, "COMPONENTS"), re.M))
del text

# the same in the stream
layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
indexes = {cut: layout.find_layer(*number) for cut, number in CUT_LAYERS.items()}
gds_vias = Counter()
gds_cells = Counter()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    count = instance.na * instance.nb if instance.is_regular_array() else 1
    if cell.name in def_cells:
        gds_cells[cell.name] += count
        continue
    for cut, index in indexes.items():
        if index is not None and not cell.shapes(index).is_empty():
            gds_vias[cut] += count

errors = 0
if not def_vias:
    print("ERROR: the DEF has no routed vias")
    errors += 1
print("%-6s %12s %12s" % ("cut", "DEF nets", "GDS placed"))
for cut in sorted(CUT_LAYERS):
    print("%-6s %12d %12d" % (cut, def_vias[cut], gds_vias[cut]))
    if gds_vias[cut] < def_vias[cut]:
        print("ERROR: %s has %d vias in the stream, %d in the DEF's nets" % (cut, gds_vias[cut], def_vias[cut]))
        errors += 1

allowed = re.compile(allow_empty) if allow_empty else None
for master, count in sorted(def_cells.items()):
    if gds_cells[master] != count:
        print("ERROR: %s placed %d times in the stream, %d in the DEF" % (master, gds_cells[master], count))
        errors += 1
    cell = layout.cell(master)
    empty = cell is None or cell.bbox().empty()
    if empty and not (allowed and allowed.match(master)):
        print("ERROR: %s has no layout" % master)
        errors += 1
print("%d cell instances of %d masters, %d errors" % (sum(gds_cells.values()), len(def_cells), errors))
sys.exit(1 if errors else 0)
