# Keep-stage reserve and spares left after revision B

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import check, finish, need  # noqa: E402

timing_dir, database_path = sys.argv[1:3]


def slacks(name):
    """Read a reserve report: path title, check and slack in ps."""
    path = need(os.path.join(timing_dir, name))
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(.+?)\s+(max|min)\s+(\S+)$", line.strip())
            if not match:
                print(f"check: FAIL, unread line in {path}: {line.strip()}")
                sys.exit(1)
            found[match.group(1)] = None if match.group(3) == "none" else float(match.group(3))
    return found


with open("flow/settings/reserve.tcl") as handle:
    reserve = float(re.search(r"set keep_stage_reserve (\S+)", handle.read()).group(1))

# Hold the reserve in revision A and meet timing with the changes in
before = slacks("reserve_reva_slow.txt")
after = slacks("reserve_revb_slow.txt")
for path in ("keep stage", "slot counter"):
    if before.get(path) is None or after.get(path) is None:
        print(f"check: FAIL, no {path} slack in the reports")
        sys.exit(1)
    check(before[path] >= reserve, f"revision A {path} {before[path]:+.1f} ps at SS, reserve {reserve:.0f} ps")
    check(after[path] >= 0, f"revision B {path} {after[path]:+.1f} ps at SS")
    print(f"check: {path} loses {before[path] - after[path]:.1f} ps to the changes")
registers = [title for title in after if title.endswith("register")]
check(bool(registers), f"the changes add {len(registers)} registers")
for title in registers:
    check(after[title] is not None and after[title] >= 0, f"revision B {title} {after[title]} ps at SS")

# Count the unused spares by cell
database = odb.dbDatabase.create()
odb.read_db(database, need(database_path))
block = database.getChip().getBlock()
ties = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and inst.getName().endswith("_tie"):
        ties[inst.getName()[:-len("_tie")]] = next(iterm.getNet() for iterm in inst.getITerms()
                                                   if iterm.isOutputSignal())
left, used, intact = {}, {}, set(ties)
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_") or name.endswith("_tie"):
        continue
    group = name.rsplit("_", 2)[0]
    low = ties.get(group)
    if low is None:
        print(f"check: FAIL, {name} has no tie cell")
        sys.exit(1)
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if inst.getMaster().isSequential():
        inputs = [inst.findITerm("D")]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    free = all(iterm.getNet() is not None and iterm.getNet().getId() == low.getId() for iterm in inputs) \
        and (inst.getMaster().isSequential() or not outputs)
    kind = inst.getMaster().getName().split("_")[0]
    (left if free else used)[kind] = (left if free else used).get(kind, 0) + 1
    if not free:
        intact.discard(group)
for kind in sorted(set(left) | set(used)):
    check(left.get(kind, 0) > 0, f"{kind}: {left.get(kind, 0)} left, {used.get(kind, 0)} used")
print(f"check: {len(intact)} of {len(ties)} spare groups are untouched")

finish("reserve and spare checks", "keep-stage reserve held and spares of every cell left")
