# Spare cell groups, derivative on 256x32 memories
#
# Revision A's script with its grid of group sites laid region by region. A
# uniform grid leaves 20 um channels between 8.36 um macros with no group or
# with groups too near a macro to fit, so each free strip between the macros
# takes columns of its own, every channel at least one.

import sys

with open("base/flow/place/spares.py") as handle:
    script = handle.read()
start = script.index("    def grid(pitch):")
end = script.index("    pitch = 20.0")
regional = '''    def spans(low, high, boxes):
        """Return the free intervals of [low, high] outside the given intervals."""
        free_spans, position = [], low
        for box_low, box_high in sorted(boxes):
            if box_low > position:
                free_spans.append((position, box_low))
            position = max(position, box_high)
        if position < high:
            free_spans.append((position, high))
        return free_spans

    def grid(pitch):
        # Split the core into horizontal bands at the macro rows' edges
        edges = sorted({y0, y1} | {value for box in macros for value in (box[1], box[3])
                                   if y0 < value < y1})
        points = []
        for band_low, band_high in zip(edges, edges[1:]):
            blocked = [(mx0, mx1) for mx0, my0, mx1, my1 in macros if my0 < band_high and my1 > band_low]
            lines = max(1, round((band_high - band_low) / pitch))
            step_y = (band_high - band_low) / lines
            for strip_low, strip_high in spans(x0, x1, blocked):
                columns = max(1, round((strip_high - strip_low) / pitch))
                step_x = (strip_high - strip_low) / columns
                for j in range(lines):
                    for i in range(columns):
                        points.append((strip_low + step_x * (i + 0.5), band_low + step_y * (j + 0.5)))
        return points

'''
sys.argv[0] = "flow/place/spares.py"
exec(compile(script[:start] + regional + script[end:], "flow/place/spares.py", "exec"))
