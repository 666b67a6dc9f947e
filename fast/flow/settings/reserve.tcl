# Keep-stage reserve, 1.25 GHz speed grade

# The speed grade carries none of revision B's changes, so its keep stage needs no
# reserve for a metal-only AND. The stage scripts source this file, which sets none.
set keep_stage_reserve 0
