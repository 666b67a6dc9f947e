# GDS stream of the final layout, derivative on 256x32 memories
#
# Revision A's script on the derivative's macro view, which it streams as a
# black box for the same reason.

with open("base/flow/final/stream.py") as handle:
    script = handle.read()
exec(compile(script.replace("fakeram_256x64", "fakeram7_256x32"), "flow/final/stream.py", "exec"))
