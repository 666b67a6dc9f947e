# Base-layer XOR of revision A and revision B

import os
import re
import sys
import time

import pya

# Take every layer of the kit's map up to and including M1
# The layer properties list the GDS layers from the wells upwards, so the list
# ends at the first entry above M1.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
    entries = re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", handle.read())
layers = []
for number, datatype, name in entries:
    if layers and layers[-1][2] == "M1" and name != "M1":
        break
    layers.append((int(number), int(datatype), name))
if not layers or layers[-1][2] != "M1":
    print("check: FAIL, no M1 entry in the kit's layer map")
    sys.exit(1)
print(f"check: {len(layers)} layers through M1 from the kit's layer map")

# Read both streams
streams = {}
for title, path in (("revision A", before), ("revision B", after)):
    if not os.path.isfile(path):
        print(f"check: FAIL, {path} is missing")
        sys.exit(1)
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell("ocg")
    if top is None:
        print(f"check: FAIL, {path} has no cell ocg")
        sys.exit(1)
    streams[title] = (layout, top)
    print(f"check: read {title} from {path}")

# XOR each layer in deep mode, so the cell hierarchy is compared once a cell
store = pya.DeepShapeStore()
store.threads = 4
failures = []
lines = []
for number, datatype, name in layers:
    started = time.time()
    regions = []
    for layout, top in streams.values():
        index = layout.find_layer(number, datatype)
        regions.append(pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region())
    shapes = [region.count() for region in regions]
    differences = (regions[0] ^ regions[1]).count()
    line = f"{number}/{datatype} {name}: {shapes[0]} and {shapes[1]} shapes, {differences} differences"
    print(f"check: {line} ({time.time() - started:.0f} s)")
    lines.append(line)
    if differences:
        failures.append(f"{number}/{datatype} {name}")
    if (number, datatype) == (19, 0) and not all(shapes):
        failures.append("M1 drawing is empty in one stream")

# Fail on any difference
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if failures:
    print(f"check: FAIL, base layers differ: {', '.join(failures)}")
    sys.exit(1)
print(f"check: pass, no difference on {len(layers)} layers through M1")
