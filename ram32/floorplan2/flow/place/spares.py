# Spare cell groups, floorplan 2 of the 256x32-memory derivative
#
# The derivative's script, after which the reserve step fixes each reader's
# registers around the spare groups, with the same map of taken sites.

import sys

with open("base/ram32/flow/place/spares.py") as handle:
    script = handle.read()
sys.argv[0] = "flow/place/spares.py"
exec(compile(script, "flow/place/spares.py", "exec"))

# Place the readers' registers around the spare groups
if mode == "reserve":
    with open("flow/place/readers.py") as handle:
        exec(compile(handle.read(), "flow/place/readers.py", "exec"))
    design.writeDb(target)
