# Placed design against the floorplan, floorplan 2 of the 256x32-memory derivative
#
# The derivative's check, with every read-pin group held within read_pin_reach
# of the band.

import sys

with open("base/ram32/flow/check/plan_check.py") as handle:
    script = handle.read()
marker = "    copy_boxes.setdefault(copy, {})[half] = box\n"
if script.count(marker) != 1:
    sys.exit("check: the derivative's plan check has no single macro box line")
read_pins = marker + '''
    # Face the read pins to the band
    reach = float(setting("read_pin_reach"))
    reads = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("rd_out")]
    if row == "N":
        span = max(pin.yMax() for pin in reads) - box.yMin() if reads else box.dy()
    else:
        span = box.yMax() - min(pin.yMin() for pin in reads) if reads else box.dy()
    check(micron(span) <= reach,
          f"copy {copy} {half} read pins within {micron(span):.1f} um of the band (at most {reach:.1f})")
'''
sys.argv[0] = "flow/check/plan_check.py"
exec(compile(script.replace(marker, read_pins), "flow/check/plan_check.py", "exec"))
