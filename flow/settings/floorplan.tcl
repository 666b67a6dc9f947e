# Floorplan, pin and power grid settings

# Outline
# The outline was sized at 52% from the netlist of the RTL freeze and is held since.
set core_utilization 0.52
set core_aspect 0.5
set core_fixed_width 223.776
set core_fixed_height 110.160
set core_margin 2.16
# Rows (0.27 um) and M4 tracks (0.048 um) coincide every 2.16 um, so the core edges
# and the macros flush with them sit on both.
set core_grid_y 2.16
set core_grid_x 0.432

# Macro slots: name, orientation, copy index of the SRAM
# Each level-1 node merges two readers, which share a channel: channel A takes
# copies 0 and 1, B 2 and 3, C 5 and 6, D 7 and 8. Copy 4, the (0, 0) offset pair,
# feeds the root.
set macro_master fakeram_256x64
set macro_copy_pattern {u_sram}
set macro_slots {
    N1 MY 0   N2 R0 1   N3 MY 2   N4 R0 3   R9 MY 4
    S1 MY 5   S2 R0 6   S3 MY 7   S4 R0 8
}

# Channel sizing
set reader_pattern {u_reader}
set reader_count 9
set node_pattern {gen_level1}
set node_count 4
set channel_growth 0.15
set channel_min_width 20.0
set channel_max_width 40.0
set column_width_range {15.0 25.0}

# Keep-outs
# Rows stop this far from every macro edge. The pin edge keeps it small to leave
# room for the hold buffers on the SRAM inputs.
set macro_halo 1.08

# Pins
# The pin order file is kept by hand and frozen for revision B. Each scan pair
# sits over the part of its chain's strip that is clear of macros.
set pin_order_file flow/floorplan/pin_order.csv
set north_pins {core_clk scan_clk rst_n scan_mode scan_en scan_in}
set south_pins {scan_out}

# Taps
set tap_distance 25

# Power grid straps: layer, width, spacing, pitch, offset
set grid_followpin_width 0.018
set grid_m5 {0.12 0.072 5.4 0.3}
set grid_m6 {0.288 0.096 5.4 0.513}
set grid_m7 {0.544 0.192 10.8 1.0}
# M8 and M9 carry nothing else, so they run dense: each 16 um bump pad then covers
# four straps of its rail, and the drop estimate fell from 3.25% to 1.23% on VDD.
set grid_m8 {1.6 0.4 4.0 1.0}
set grid_m9 {1.6 0.4 4.0 1.0}
# M5 over each SRAM, onto its M4 rails. The pitch is set from the floorplan IR run.
set grid_macro_m5 {0.12 0.072 5.4 0.6}

# Via spacing fixes for the kit's rule deck
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Resistance for the layers the platform leaves without any (ohm per square)
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Sheet and cut resistance in ohms for the drop estimate
set grid_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# Static IR at floorplan
# The sign-off check adds the specification's 4 mW to each SRAM's own power on the
# workload, about 3.0 mW by its Liberty view, so the estimate takes 7 mW a macro.
# The logic figure is the first full sign-off run's 89.3 mW less its 63.0 mW of SRAMs.
set ir_supply_volts 0.7
set ir_macro_mw 7.0
set ir_logic_mw 26.3
set ir_limit_pct 3.0
