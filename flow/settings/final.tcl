# Final stage settings

# Fill
# Plain fill only, because decap cells placed after routing can break spacing to
# the routed wires. The placer stops (DPL-0050) unless fill of each Vt in the rows
# is listed.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extraction
set extraction_rules $platform_dir/rcx_patterns.rules
