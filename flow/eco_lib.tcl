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

# the size of the session's log, where it is a file, so that a stop is read from what the last attempt wrote
proc log_offset {} {
    if {[catch {file size [file readlink /proc/self/fd/1]} size]} {
        return 0
    }
    return $size
}

# the nets that a stop of the router names in the session's log from the offset on: DRT-0206 by net, DRT-1231 by pin
# (in a0-make-3's second try the whole log was read, so that a second stop cleared again the two nets of the first)
proc stopped_nets {block message offset} {
    if {[catch {file readlink /proc/self/fd/1} log]} {
        error "$message, and the session's log, which names its nets, could not be found"
    }
    set channel [open $log]
    seek $channel $offset
    set text [read $channel]
    close $channel
    set nets [dict create]
    if {[string match *DRT-0206* $message]} {
        set names [concat [regexp -all -inline {checkConnectivity break, net (\S+)} $text] \
            [regexp -all -inline -line {^Error: (\S+) \d+ pin not visited} $text]]
        foreach {line name} $names {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set nets $name $net
            }
        }
    } else {
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    return [dict values $nets]
}

proc clear_wires {nets} {
    set cleared 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# detailed routing of the round's nets
# The router can stop with DRT-1231 on a pin without an access point, on a net the round did not touch. The nets of
# the pins it names lose their wires and the routing runs again, up to three times.
proc eco_route {block drc_report} {
    for {set attempt 1} {1} {incr attempt} {
        flush stdout
        set offset [log_offset]
        if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
            return
        }
        if {$attempt > 3 || ![string match *DRT-1231* $message]} {
            error $message
        }
        set cleared [clear_wires [stopped_nets $block $message $offset]]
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

# Manhattan distance of two points
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nets of the clock network: from the clock ports through buffers, inverters and clock gates
proc clock_network {block} {
    set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm lite_clk] getNet]]
    set nets [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [sink_iterms $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_} $master] || ([string match *sdlclkp* $master] && \
                [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}
# clock nets with a pin over the upper-layer slew target, in the session's timing (at ss): name and worst slew
proc upper_clock_nets {block} {
    global upper_slew_target
    set worst [dict create]
    dict for {name flag} [clock_network $block] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clock net $name"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $upper_slew_target && (![dict exists $worst $name] || $slew > [dict get $worst $name])} {
                dict set worst $name $slew
            }
        }
    }
    return $worst
}

# Loads split in two at the median of the longer side of their bounding box, until the box of each group spans at
# most span (width and height together).
proc split_groups {iterms span} {
    set points {}
    foreach iterm $iterms {
        lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || $width + $height <= $span} {
        return [list $iterms]
    }
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_groups [lrange $sorted $half end] $span]]
}
# A clock net over the upper-layer slew target whose loads (diodes aside) lie in groups farther apart than
# upper_group_span keeps the group with the load nearest its driver; each other group gets a copy of the driver
# beside it, on the same input. On a0-make-1's detailed-route database, clk_port_clock routed on the upper layers
# alone still read 0.750 ns at ss, with 0.707 ns at its clkbuf_16's own output: one driver cannot take the wire
# to both roots, which lie 943 um apart. Returns the names of the nets, the copies' new nets among them.
proc split_upper_nets {block names prefix} {
    global upper_group_span
    set result {}
    set index 0
    foreach name $names {
        set net [$block findNet $name]
        lappend result $name
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        set loads [lsearch -all -inline -not [lmap iterm [sink_iterms $net] \
            {expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? "" : $iterm}}] {}]
        set groups [split_groups $loads [dbu $upper_group_span]]
        if {$input eq "" || [llength $groups] < 2} continue
        # the group with the load nearest the driver stays
        set from [$inst getLocation]
        set nearest 0
        set best {}
        for {set g 0} {$g < [llength $groups]} {incr g} {
            foreach iterm [lindex $groups $g] {
                set d [distance $from [[$iterm getInst] getLocation]]
                if {$best eq "" || $d < $best} {
                    set best $d
                    set nearest $g
                }
            }
        }
        for {set g 0} {$g < [llength $groups]} {incr g} {
            if {$g == $nearest} continue
            set copy [odb::dbInst_create $block [$inst getMaster] ${prefix}_upper_driver_[incr index]]
            if {$copy eq "NULL"} {
                error "could not create ${prefix}_upper_driver_$index"
            }
            $copy setLocation {*}$from
            $copy setPlacementStatus PLACED
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
            set output [odb::dbNet_create $block ${prefix}_upper_net_$index]
            $output setSigType CLOCK
            [$copy findITerm [[$driver getMTerm] getName]] connect $output
            foreach iterm [lindex $groups $g] {
                $iterm disconnect
                $iterm connect $output
            }
            lappend result [$output getName]
        }
        puts "$name: [llength $groups] load groups over $upper_group_span um, [expr {[llength $groups] - 1}] copies\
            of [$inst getName]"
    }
    return $result
}

# the list of nets that the round's hold session routes on the upper layers, written by its ss session
proc write_upper_nets {file names} {
    set channel [open $file w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

# the nets of that list; the list must exist, empty or not
proc read_upper_nets {block file} {
    set channel [open $file]
    set nets {}
    while {[gets $channel line] >= 0} {
        set net [$block findNet [lindex $line 0]]
        if {$net eq "NULL"} {
            error "$file names [lindex $line 0], which is not in the database"
        }
        lappend nets $net
    }
    close $channel
    return $nets
}

# Clock nets routed again on the upper layers alone
# Sign-off on a0-route-7 after the patch round read 10 of its 15 slew pins on two clock nets that the router had laid
# largely on met1 and met2, at about 0.89 ohm/um where met3 and met4 have about 0.16: clk_port_clock, the wire of
# about 2 mm from the clock port's clkbuf_16 to the root buffers (417 um of met1 and 103 of met2 among 2,086), 0.841 ns;
# and clknet_5_10__leaf_clk_regs, 1,334 um of met1 and met2 alone to eight leaf buffers about 500 um away, 0.787 ns.
# In trials on a0-make-1's detailed-route database (scratch folder tmp/trunk), the global router's clock layer range
# (set_routing_layers -clock met3-met4) still gave the first net 531 to 580 um of met1 guides, while its signal range
# (-signal met3-met4) gave met1 and met2 guides only at the pins. These nets are therefore routed when they are the
# only nets without wires, with the signal range narrowed to the upper layers for that global route alone, and then
# detailed routed. Each of their sinks first gets a diode beside it, so that no antenna round routes them again on
# every layer. Routed so, the two nets read 0.750 and 0.610 ns at ss (from 0.847 and 0.799), and the clk roots
# arrived 25 ps earlier at ff, which took 18 ps of hold from the worst clk to lite_clk path. The round's hold session
# therefore routes them, after its first detailed route and ahead of its antenna rounds, so that the next round's
# extraction and its repairs at ss and ff see the new wires. A repeater on such a net would add a level above every
# register below it instead.
proc route_on_upper_layers {block nets prefix drc_report} {
    global upper_layers signal_layers
    lassign [eco_snapshot $block] masters before
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diodes 0
    foreach net $nets {
        foreach iterm [sink_iterms $net] {
            if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
            set diode [odb::dbInst_create $block $diode_master ${prefix}_upper_diode_[incr diodes]]
            if {$diode eq "NULL"} {
                error "could not create diode ${prefix}_upper_diode_$diodes"
            }
            $diode setLocation {*}[[$iterm getInst] getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
        }
    }
    eco_place_and_rewire $block $masters $before
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # The global route below routes every net without wires, so any other such net is named.
    set names [lmap net $nets {$net getName}]
    set others {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net getName] in $names} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend others [$net getName]
        }
    }
    puts "upper-layer route of [join $names {, }]: [llength $others] other nets without wires go with them\
        [join [lrange $others 0 19] { }]"
    set_routing_layers -signal [join $upper_layers -] -clock [join $upper_layers -]
    global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion
    eco_route $block $drc_report
    # The global router keeps the layers and capacities of its last route for the antenna repair that follows, so a
    # route on every layer, with every net routed and none left for it, sets them back. Without it, the antenna repair
    # of a0-make-2's ECO round laid its nets' guides on met3 and met4 alone, and detailed routing stopped on them
    # (DRT-0352, input route guides congested).
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
    global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion
    return [list $diodes [llength $others]]
}
