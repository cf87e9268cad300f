source [file join [file dirname [info script]] load.tcl]

# ECO round on the routed database, at ss
# The database of detailed routing is extracted here with the flow's own rules, and the last slew, setup and hold
# misses are repaired on those parasitics: new and resized cells are placed, the nets whose pins changed or moved
# lose their wires, and only those are routed again.
load_stage route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build/reports/eco
file mkdir $reports
puts "[clean_names $block] names cleaned"
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef

proc slack_line {stage} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set free_hold [worst_slack -min]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set line [format "%-8s setup %.3f ns (TNS %.3f), hold %.3f ns, hold with scan free %.3f ns" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $free_hold]
    puts $line
    return $line
}
set summary [open $reports/slack.txt w]
puts $summary [slack_line routed]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_routed.rpt

# every net's pins before the repair, so that rewired nets lose their old wires
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    return [lsort $pins]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
}

# Slew is repaired with scan free, as at global route, and setup in the functional mode. Hold is repaired at ss with
# scan free, the corner at which a0-route-1 missed it most, with the flow's margin.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $summary [slack_line repaired]

# Cells that kept their master are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] && \
        [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![dict exists $before [$net getName]]} continue
    if {[dict get $before [$net getName]] ne [net_pins $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "$rewired nets lost their wires"
global_route -end_incremental

detailed_route -output_drc $reports/drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas -report_file $reports/antennas_$round.rpt]} {incr round} {
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose
global_connect
close $summary
save_stage eco
