# Clock tree settings

# Fast corner views
# Timing repair from the tree onwards loads both corners. The SRAM has one typical
# view, which serves both.
set fast_libs {}
foreach vt {R L SL} {
    foreach group {AO_%sVT_FF_nldm_211120.lib.gz INVBUF_%sVT_FF_nldm_220122.lib.gz
                   OA_%sVT_FF_nldm_211120.lib.gz SIMPLE_%sVT_FF_nldm_211120.lib.gz
                   SEQ_%sVT_FF_nldm_220123.lib} {
        lappend fast_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
lappend fast_libs $lib_dir/fakeram_256x64.lib

# Tree buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# SRAM clock pins
set macro_clock_pin clk
set macro_clock_net clock
set macro_reader_map {u_sram.u_ram u_reader.}
set macro_clock_buffer_gap 2.0

# Repair
# SLVT is freed from here on. Hold repair uses plain buffers.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set setup_margin 5
set hold_margin 10
