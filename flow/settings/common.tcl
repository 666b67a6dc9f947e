# Settings shared by every stage

set design ocg
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set site asap7sc7p5t

# Slow corner views
set slow_libs {}
foreach vt {R L SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                   SEQ_%sVT_SS_nldm_220123.lib} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
lappend slow_libs $lib_dir/fakeram_256x64.lib

# Cells kept out of repair
# The platform bars the x1p and xp sizes for congestion. SLVT is left to timing
# repair after the clock tree, so placement buffers on RVT and LVT only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_SL}

# Tie and tap cells
set tie_low_cell TIELOx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# Supply nets
set power_net VDD
set ground_net VSS

# Scan chains
set scan_chains 8
