source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_route_cycles.tcl]

# patch round, last session: antennas, fill and the placement check on the routed patch (flow/eco_patch.tcl)
# Nets that detailed routing lengthened past the antenna ratio get a diode beside each pin over it and are routed
# again, up to three rounds. The diodes are placed here, not by repair_antennas, which crashed in dbInst::getBBox from
# RepairAntennas::setDiodeLoc (signal 11) on this database, in the routing session and again in this one (fourth and
# fifth tries, build folder a0r7d).
load_stage eco_patch_routed
source [file join [file dirname [info script]] eco_session.tcl]
set reports $build/reports/eco_patch
set summary [open $reports/slack.txt a]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_index 0
proc antenna_pins {report} {
    set pins {}
    set pin ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $channel
    return $pins
}
# the round's global routes run without layer adjustments, as the routing session's (route_without_adjustments)
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0
}
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antennas_$round.rpt]} {incr round} {
    lassign [eco_snapshot $block] masters before
    set nets {}
    foreach pin [antenna_pins $reports/antennas_$round.rpt] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "antenna report names $pin, which is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set diode [odb::dbInst_create $block $diode_master patch_diode_[incr diode_index]]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [$iterm getNet]
        lappend nets [[$iterm getNet] getName]
    }
    puts $summary "antenna round $round: $diode_index diodes so far, on [llength [lsort -unique $nets]] nets"
    eco_place_and_rewire $block $masters $before
    round_global_route $reports/congestion_antennas.rpt $summary
    route_in_cycles $block $reports/drc.rpt $summary
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose
global_connect
close $summary
save_stage eco_patch
