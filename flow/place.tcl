source [file join [file dirname [info script]] load.tcl]

load_stage global
set block [ord::get_db_block]
read_sdc constraints/func.sdc
# The flow leaves scan free so that shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [get_cells u_tags/*] -left 1 -right 1

# read data registers held through global placement are legalized with the rest
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage place
