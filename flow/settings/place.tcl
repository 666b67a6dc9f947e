# Placement settings

# Scan
set scan_flop SDFHx1_ASAP7_75t_L
set scan_swap_pattern {^DFFHQNx[0-9]_ASAP7_75t_[LRS]+$}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_input_port rst_n

# Spare groups: cell and count
set spare_share 0.025
set spare_reach 20.0
set spare_rows 2
set spare_bound 3.0
set spare_group {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 1
    AOI222xp33_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 3
    BUFx2_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_L 1
}
set spare_majority_cell MAJx2_ASAP7_75t_R
set spare_majority_count 2
set spare_majority_near {u_slot_assigner}

# Port buffers
set port_buffer_cell BUFx2_ASAP7_75t_R
set case_ports {scan_mode scan_en}

# Global placement
set place_density 0.45

# Z-range registers and the unit they are moved beside
set z_range_pattern {u_config.z_active*}
set z_range_near {u_slot_assigner.*}

# Timing report
set report_path_count 20
set timing_derate 0.05
