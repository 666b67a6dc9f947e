# Final stage summary row

import re
import sys


def read_line(name):
    try:
        with open(name) as handle:
            return handle.read().strip()
    except OSError as error:
        sys.exit(f"final: cannot read {name}: {error.strerror}")


# Read the timing line of each mode at each corner
# folder and run name come from the command line
folder, run = sys.argv[1], sys.argv[2]
pattern = re.compile(
    r"^(\w+) (\w+) setup (-?[\d.]+) ps \(TNS (-?[\d.]+)\), hold (-?[\d.]+) ps \(TNS (-?[\d.]+)\)$")
sessions = {}
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        name = f"{folder}/timing_{mode}_{corner}.rpt"
        line = read_line(name)
        match = pattern.match(line)
        if not match or match.group(1, 2) != (mode, corner):
            sys.exit(f"final: cannot read the timing line of {name}: {line!r}")
        sessions[mode, corner] = [float(value) for value in match.group(3, 4, 5, 6)]
        print(f"final: read {name}")

# Read the cell area
match = re.match(r"^area_um2 (\d+)$", read_line(f"{folder}/area.rpt"))
if not match:
    sys.exit(f"final: cannot read the cell area of {folder}/area.rpt")
area = match.group(1)

# Take the worst of the four sessions
# The final stage neither routes nor checks DRC, so those columns stay empty.
setup = min(values[0] for values in sessions.values())
tns = min(values[1] for values in sessions.values())
hold = min(values[2] for values in sessions.values())
header = "run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2"
row = f"{run},final,{setup:.1f},{tns:.1f},{hold:.1f},,,{area}"
with open(f"{folder}/summary.csv", "w") as handle:
    handle.write(f"{header}\n{row}\n")
print(f"final: summary {row}")
