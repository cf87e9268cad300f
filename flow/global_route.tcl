source [file join [file dirname [info script]] load.tcl]

load_stage hold
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# routing resources
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build/reports/global_route
file mkdir $reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose

# antennas
# Diodes and jumpers change loads and wires, so they go in ahead of the timing repair. The margin leaves room for the
# longer wires that detailed routing makes of a guide.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose

# repair on global-route parasitics: setup in the functional mode, hold at ss with scan free
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
global_route -start_incremental
# Electrical repair runs with scan free, since the clock gate clones load the scan-enable nets (122 SCE pins over the
# slew limit in a0-route-5 with case analysis on), and again after each timing repair, whose clones, rebuffers and
# delay cells broke the limit there (1.91 ns on a setup clone, 0.93 ns behind a hold delay cell).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# The incremental route lengthens some repaired nets: in a0-route-6 it left a buf_4 with 0.327 pF and a 1.40 ns slew
# that repair_design fixes in a session of its own. So slew is repaired once more on the final guides, and setup after
# it, which that repair cost 0.196 ns in a0-route-7's first global route.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
detailed_placement

# The last incremental route may end with a few congested gcells (a0-make-7: GRT-0116 after 38 buffers and 155
# resizes), which detailed routing clears. A full route instead cleared them by sending about 1,000 nets up to 450 um
# round the tag unit, which cost 0.95 ns of setup.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_final.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

estimate_parasitics -global_routing
set summary [open $reports/slack.txt w]
puts $summary [format "ss, global-route parasitics: setup %.3f ns (TNS %.3f), hold %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

global_connect
save_stage global_route
