# procedures of the ECO sessions

# worst setup and hold in the functional mode, and hold with scan free
proc slack_line {stage} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set free_hold [worst_slack -min]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set line [format "%-8s setup %.3f ns (TNS %.3f), hold %.3f ns, hold with scan free %.3f ns" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $free_hold]
    puts $line
    return $line
}

# an instance pin list of a net with the instances' locations
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    return [lsort $pins]
}

# every cell's master and every signal net's pins, before a repair
proc eco_snapshot {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set before [$net getName] [net_pins $net]
    }
    return [list $masters $before]
}

# Cells that kept their master are locked through legalisation, so that only new and resized cells move. Each net
# whose pins changed or moved then loses its wires, for the router to route it again on its new guides.
proc eco_place_and_rewire {block masters before} {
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
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] eq [net_pins $net]} continue
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "$touched nets new or changed, $rewired of them lost their wires"
    return $touched
}

# detailed routing of the round's nets
# The router can stop with DRT-1231 on a pin without an access point, on a net the round did not touch. The nets of
# the pins it names lose their wires and the routing runs again, up to three times. The names are read from the
# session's log, since the error itself carries only the message ID.
proc eco_route {block drc_report} {
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
            return
        }
        if {$attempt > 3 || ![string match *DRT-1231* $message] || [catch {file readlink /proc/self/fd/1} log]} {
            error $message
        }
        set channel [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $channel]]
        close $channel
        set cleared 0
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
            odb::dbWire_destroy [[$iterm getNet] getWire]
            incr cleared
        }
        if {!$cleared} {
            error "$message, and no wire of the pins it names could be cleared"
        }
        puts "detailed routing stopped on DRT-1231, attempt $attempt: $cleared nets lost their wires"
    }
}

# sink pins of a net
proc sink_iterms {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# clock pins of the registers on port paths, in the functional mode, scan inputs aside
proc port_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set points [get_fanout -from $inputs -endpoints_only -flat]
    lappend points {*}[get_fanin -to [all_outputs] -startpoints_only -flat]
    set pins [dict create]
    foreach point $points {
        if {![regexp {^(.*)/[^/]+$} [get_full_name $point] -> inst]} continue
        set clock_pin [get_pins -quiet $inst/CLK]
        if {$clock_pin eq "" || [string match *sdlclkp* [get_property [get_cells $inst] ref_name]]} continue
        dict set pins [get_full_name $clock_pin] 1
    }
    return [dict keys $pins]
}

# the output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the repair at ss of the ECO round and the fix round: slew with scan free, as at global route, setup in the functional
# mode, then hold with scan free and slew again
proc eco_repair_at_ss {} {
    global eco_slew_margin eco_cap_margin eco_setup_margin hold_margin
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $hold_margin
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
