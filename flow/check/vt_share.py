# Threshold voltage mix

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# The specification's ceiling on SLVT cells
slvt_limit = 0.32
physical = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Count the standard cells by flavour
counts = {name: 0 for name in flavours.values()}
areas = {name: 0.0 for name in flavours.values()}
unknown = set()
dbu = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in physical or master.getType().startswith("ENDCAP"):
        continue
    flavour = flavours.get(master.getName().rsplit("_", 1)[-1])
    if flavour is None:
        unknown.add(master.getName())
        continue
    counts[flavour] += 1
    areas[flavour] += master.getWidth() * master.getHeight() / dbu / dbu

total = sum(counts.values())
total_area = sum(areas.values())
print(f"check: {total} standard cells in {block.getName()}, {total_area:.1f} um2 (physical-only cells left out)")
for name in flavours.values():
    print(f"check: {name:4s} {counts[name]:6d} cells, {100 * counts[name] / max(total, 1):5.1f}% of cells, "
          f"{100 * areas[name] / max(total_area, 1e-9):5.1f}% of area")

failures = 0
if unknown or total == 0:
    print(f"check: FAIL {len(unknown)} cell types without a known flavour ({' '.join(sorted(unknown)[:5])})")
    failures += 1
share = counts["SLVT"] / max(total, 1)
passed = share <= slvt_limit
print(f"check: {'pass' if passed else 'FAIL'} SLVT share {100 * share:.1f}% of cells, "
      f"at most {100 * slvt_limit:.0f}%")
failures += not passed

if failures:
    print(f"check: FAIL, {failures} items")
    sys.exit(1)
print("check: PASS")
