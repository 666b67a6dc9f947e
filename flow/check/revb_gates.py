# Spare gates used by each revision B change

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import check, finish, need  # noqa: E402

gate_limit = 30
changes_dir, final_path = sys.argv[1:3]


def read(path):
    """Return each cell's master, place and pin nets."""
    need(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                            for iterm in inst.getITerms()
                            if iterm.getNet() is not None and not iterm.getNet().isSpecial()))
        cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), pins)
    odb.dbDatabase.destroy(database)
    print(f"check: read {path}, {len(cells)} cells")
    return cells


def compare(title, before, after):
    """Return the spare gates and the other cells whose pins changed."""
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    moved = [name for name in before.keys() & after.keys() if before[name][1:3] != after[name][1:3]]
    resized = [name for name in before.keys() & after.keys() if before[name][0] != after[name][0]]
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        check(not names, f"{title}: no cell {kind}" + (f" ({sorted(names)[0]} first of {len(names)})" if names else ""))
    rewired = [name for name in before.keys() & after.keys() if before[name][3] != after[name][3]]
    spares = sorted(name for name in rewired if name.startswith("spare_") and not name.endswith("_tie"))
    others = sorted(name for name in rewired if not name.startswith("spare_"))
    return spares, others


# Find the stage databases in the order they were applied
with open(need(os.path.join(changes_dir, "selection"))) as handle:
    selection = handle.read().split()
paths = [os.path.join(changes_dir, "0_reva.odb")]
paths += [os.path.join(changes_dir, f"{index}_{name}.odb") for index, name in enumerate(selection, 1)]
print(f"check: changes {' '.join(selection)}")

# Count the gates of each change against the database before it
stages = [read(path) for path in paths]
for name, before, after in zip(selection, stages, stages[1:]):
    spares, others = compare(name, before, after)
    groups = sorted({spare.rsplit("_", 2)[0] for spare in spares})
    print(f"check: {name} rewires {len(others)} other cells: {' '.join(others)}")
    check(0 < len(spares) <= gate_limit,
          f"{name} uses {len(spares)} spare gates from {len(groups)} groups, limit {gate_limit}")

# Check that routing changed no connection and that the whole change keeps every cell
final = read(final_path)
spares, others = compare("routing", stages[-1], final)
check(not spares and not others, f"routing rewires {len(spares) + len(others)} cells")
spares, others = compare("revision B", stages[0], final)
print(f"check: revision B uses {len(spares)} spare gates in all and rewires {len(others)} other cells")

finish("gate checks", "every change within its gate limit and no cell added, removed, moved or resized")
