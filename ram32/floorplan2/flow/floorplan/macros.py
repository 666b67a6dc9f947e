# SRAM placement, floorplan 2 of the 256x32-memory derivative
#
# The derivative's script with the south row's orientations taken from
# macro_halves_south.

import sys

with open("base/ram32/flow/floorplan/macros.py") as handle:
    script = handle.read()
changes = [
    ('half_orient = dict(zip(halves[0::2], halves[1::2]))\n',
     'half_orient = dict(zip(halves[0::2], halves[1::2]))\n'
     'south_halves = setting("macro_halves_south").split()\n'
     'row_orient = {"N": half_orient, "S": dict(zip(south_halves[0::2], south_halves[1::2]))}\n'),
    ('inst.setOrient(half_orient[half])', 'inst.setOrient(row_orient[row][half])'),
    ('{row} {half_orient[half]} {inst.getName()}', '{row} {row_orient[row][half]} {inst.getName()}'),
]
for old, new in changes:
    if script.count(old) != 1:
        sys.exit(f"macros: the derivative's script has no single {old.strip()!r}")
    script = script.replace(old, new)
sys.argv[0] = "flow/floorplan/macros.py"
exec(compile(script, "flow/floorplan/macros.py", "exec"))
