source [file join [file dirname [info script]] load.tcl]

load_stage pins

# supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met5 straps stand for the top's grid pushed down into the block, so they are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2.0}]
add_pdn_stripe -grid core -layer $supply_layer -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $supply_layer]

# SRAM rings
# The rings lie behind the macros' own obstructions on met3 and met4, so the met5 straps are the only way in.
define_pdn_grid -name sram -macro -cells [list $sram_512 $sram_256] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $supply_layer]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
