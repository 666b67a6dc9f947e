# Power grid

# Connect supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the standard cell grid up to M9, pinned out on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $grid_followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_followpin_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set grid_[string tolower $layer]] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_core_ring
}

# Join the layers
# The cut pitches keep V6 and V8 arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Strap each SRAM's M4 rails with M5
lassign $grid_macro_m5 width spacing pitch offset
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
