source [file join [file dirname [info script]] settings.tcl]

read_stage scan_insert
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose met5 straps follow the chip grid and are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch -offset $strap_met4_offset
add_pdn_stripe -grid core -layer met5 -width $chip_grid_met5_width -pitch $chip_grid_met5_pitch -offset $chip_grid_met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings joined from the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_stage pdn
