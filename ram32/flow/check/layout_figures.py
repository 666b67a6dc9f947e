# Cell and density figures of a database, derivative on 256x32 memories
#
# Revision A's script on eighteen macros, with the band running to the east
# edge and the east region split by row.

with open("base/flow/check/layout_figures.py") as handle:
    script = handle.read()
start = script.index("last = max(box.xMax() for box in north)")
end = script.index("taken = {name: 0.0 for name in regions}")
regions = '''regions["band"] = (north[0].xMin(), south[0].yMax(), core.xMax(), north[0].yMin())
regions["west column"] = (core.xMin(), core.yMin(), north[0].xMin(), core.yMax())
regions["east region, north row"] = (north[-1].xMax(), north[0].yMin(), core.xMax(), core.yMax())
regions["east region, south row"] = (south[-1].xMax(), core.yMin(), core.xMax(), south[0].yMax())
'''
script = script[:start] + regions + script[end:]
script = script.replace("len(macros) != 9", "len(macros) != 18").replace("expected 9 macros", "expected 18 macros")
exec(compile(script, "flow/check/layout_figures.py", "exec"))
