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
# The nets without wires are those of either session; the whole route gives each of them guides to all its pins.
global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion

# In the sixth try the router stopped again with DRT-0206 after its fourth iteration, on the same two nets with the
# same guide counts; both kept their A0 wires through the ss session (whether this session's hold repair changed them
# was not read), and the likely cause is the rip-up of that iteration. The nets that it names lose their wires, get
# guides of their own from a global route of the nets without wires, and the routing runs again, up to three times,
# from what the database holds after the stop: in the seventh try the retry started from 890 violations against the
# first attempt's 3,284, so the stopped attempt's routing was kept. The names are read from the session's log, as
# flow/eco_lib.tcl does for DRT-1231.
# In the eighth try the retry reached 172 violations at its 18th iteration and stayed there, with the same wire length,
# through its 40th: the router kept reworking the same spots in the tag unit's east part. In the seventh try's report
# (450 violations), 404 of them lay between two nets, on 209 nets in all, and two nets had 40 each. So the routing now
# runs in cycles: an attempt stops after fix_route_iterations iterations, the nets that its report names lose their
# wires (clock nets only where a violation names no other net), a global route gives them new guides, and the next
# attempt starts from there. After fix_route_cycles such cycles the last attempt runs the router's full schedule.
set fix_route_iterations 20
set fix_route_cycles 3
set fix_clock_nets [clock_network $block]
# the nets of a detailed-route report's violations, clock nets only where nothing else is named, and the count of
# violations
proc violation_nets {block report} {
    global fix_clock_nets
    if {![file exists $report]} {
        error "detailed routing wrote no report $report"
    }
    set nets [dict create]
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set named {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "violation report $report names net $name, which is not in the database"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend named $net
            }
        }
        set data {}
        foreach net $named {
            if {![dict exists $fix_clock_nets [$net getName]]} {
                lappend data $net
            }
        }
        foreach net [expr {[llength $data] ? $data : $named}] {
            dict set nets [$net getName] $net
        }
    }
    close $channel
    return [list $count [dict values $nets]]
}
proc fix_route {block drc_report} {
    global fix_route_iterations fix_route_cycles summary
    set cycles 0
    set stops 0
    while {1} {
        set last [expr {$cycles >= $fix_route_cycles}]
        set limit [expr {$last ? {} : [list -droute_end_iter $fix_route_iterations]}]
        if {[catch {detailed_route -output_drc $drc_report -verbose 1 {*}$limit} message]} {
            if {[incr stops] > 3 || ![string match *DRT-0206* $message] || \
                [catch {file readlink /proc/self/fd/1} log]} {
                error $message
            }
            set channel [open $log]
            set text [read $channel]
            close $channel
            set names [dict create]
            foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
                dict set names $name 1
            }
            foreach {line name} [regexp -all -inline -line {^Error: (\S+) \d+ pin not visited} $text] {
                dict set names $name 1
            }
            set cleared 0
            foreach name [dict keys $names] {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
            if {!$cleared} {
                error "$message, and no wire of the nets it names could be cleared"
            }
            puts "detailed routing stopped on DRT-0206, stop $stops: $cleared nets lost their wires\
                ([join [dict keys $names] {, }])"
            puts $summary "routing: DRT-0206, $cleared nets lost their wires ([join [dict keys $names] {, }])"
            flush $summary
            global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion
            continue
        }
        lassign [violation_nets $block $drc_report] count nets
        puts $summary "routing: [expr {$last ? {full schedule} : "$fix_route_iterations iterations"}], $count\
            violations on [llength $nets] nets"
        flush $summary
        if {!$count || $last || ![llength $nets]} {
            return
        }
        incr cycles
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "routing cycle $cycles: [llength $nets] nets of $count violations lost their wires"
        global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion
    }
}
fix_route $block $reports/drc.rpt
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
    repair_antennas -iterations 5 -ratio_margin 10
    fix_route $block $reports/drc.rpt
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose
global_connect
close $summary
save_stage $eco_round
