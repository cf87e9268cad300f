source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

# fix round, last session: hold at ff, then routing
# The fix round's own copy of flow/eco_hold.tcl, without the incremental global route. In a0-make-2's fifth try the
# ECO round's hold session, run for the fix round, repaired hold at ff with 204 buffers on scan data pins (-0.067 ns
# before, after the ss session's useful skew), and its detailed routing then stopped after its fourth iteration with
# DRT-0206 (checkConnectivity error): a pin not visited on two nets, net28351 into the scan-out buffer output24507 and
# u_tags/_02148_, whose guides came from the closing incremental global route. The incremental router had already
# stopped the fix round's ss session with GRT-0703 in the third try, and flow/eco_fix.tcl dropped it for one global
# route of the nets without wires. This session does the same, so that every net it routes has guides from one whole
# route of the current placement. That this is what mends the stop is not proved: the stop came in a rip-up iteration,
# after three iterations that had passed the router's connectivity check. The ECO round keeps flow/eco_hold.tcl, whose
# result is built.
if {$corner ne "ff"} {
    error "the fix round's hold session runs with FLOW_CORNER=ff"
}
if {$eco_round ne "eco_fix"} {
    error "the fix round's hold session runs with ECO_ROUND=eco_fix"
}
load_stage ${eco_round}_repair
source [file join [file dirname [info script]] eco_session.tcl]
set reports $eco_reports
read_spef $reports/route.ff.spef

set summary [open $reports/slack.txt a]
puts $summary "ff, extracted with the kit's min rules:"
puts $summary [slack_line before]
flush $summary
lassign [eco_snapshot $block] masters before
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $summary [slack_line repaired]
flush $summary
eco_place_and_rewire $block $masters $before
# The nets without wires are those of either session; the whole route gives each of them guides to all its pins. It
# runs without the layer adjustments (flow/eco_route_cycles.tcl, route_without_adjustments).
source [file join [file dirname [info script]] eco_route_cycles.tcl]
# No cycles in this round: each attempt is one call of the router, and what it leaves goes to the patch round, whose
# room step takes the wires off every net near those violations (flow/eco_patch.tcl). Cycles here did not remove what
# the first attempt had left in any run: in a0-make-4 one short stayed through every cycle; in a0-make-5 two rail
# shorts came back at 4, 6 and 6 violations; in a0-make-6 the first cycle began at 364 violations against the attempt's
# 14 and stood at 92 after five iterations, while each cycle cost 12 minutes to over an hour. In scratch run b5 the
# room step took a fix-round result from 976 violations to none in seven iterations.
set route_cycles 0
lassign [rewire_resized $block $masters] resized cleared nets
puts $summary "resized in place: $resized cells; $cleared of their $nets nets lost their wires"
flush $summary
route_without_adjustments $reports $summary

# Routing in cycles, with the stops of DRT-0206 and DRT-1231 mended.
route_in_cycles $block $reports/drc.rpt $summary
# Clock nets that the first session listed over the upper-layer slew target are routed again on the upper layers
# alone, ahead of the antenna rounds (flow/eco_lib.tcl).
set upper [read_upper_nets $block $reports/upper_nets.txt]
if {[llength $upper]} {
    lassign [route_on_upper_layers $block $upper $eco_round $reports/drc.rpt] diodes others
    puts $summary "upper layers: [join [lmap net $upper {$net getName}] {, }] routed on [join $upper_layers -],\
        $diodes diodes beside their sinks, $others other nets without wires with them"
}
# Nets that detailed routing lengthened past the antenna ratio get diodes and are routed again.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antennas_$round.rpt]} {incr round} {
    lassign [eco_snapshot $block] masters before
    repair_antennas -iterations 5 -ratio_margin 10
    # repair_antennas places its diodes without the tie cells' padding. In a0-make-7 the placement check at the end
    # of this session stopped on a conb_1 (u_ingress/_3034__25388) that had a new neighbour in its padding, so the
    # diodes are legalised with every other cell locked, and their nets lose their wires.
    eco_place_and_rewire $block $masters $before
    # The antenna repair routes the nets that it gave diodes by a global route of its own that allows no congestion,
    # and the detailed router then refused their guides (DRT-0352, input route guides congested; a0-make-4, third
    # try, with 36 congested gcells in the round's route). A global route that allows it routes them again.
    round_global_route $reports/congestion_antennas.rpt $summary
    route_in_cycles $block $reports/drc.rpt $summary
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose
global_connect
close $summary
save_stage $eco_round
