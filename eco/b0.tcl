source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]

# A0's final database, or B0_START for a copy of an earlier stage
set start [expr {[info exists ::env(B0_START)] ? $::env(B0_START) : [stage_db final]}]
set b0 [expr {[info exists ::env(B0_BUILD)] ? $::env(B0_BUILD) : "build/b0"}]
set reports $b0/reports
file mkdir $reports

read_libraries
read_db $start
set block [ord::get_db_block]
# A start from before A0's final stage still has the tree builder's escaped names, which SPEF readers refuse.
puts "[clean_names $block] names cleaned"
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
read_sdc constraints/b0/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# routes and parasitics of a routed start
# A0's ECO round (flow/eco.tcl, flow/eco_hold.tcl) edited the netlist after the guides stored in A0's final database
# were written, and those guides miss pins of nets that it changed: loaded as global routes they gave many EST-0026
# warnings, and the repair stopped on one of those nets (RSZ-0074 on u_tags/_04849_, build/b0_a0r7b, first attempt). A
# whole global route does not replace them: the 26Q2 global router routes only nets without wires (GlobalRouter::addNet,
# initNetlist), and on a0r7b's final database it routed none ("Routed nets: 0", build/b0_fix_dbg/grt_whole.log). The
# estimate that followed then held only the moved nets that the incremental router had routed; every other net, the
# clock nets among them, was timed with pin capacitance alone (setup +2.385 ns, hold -0.559 ns at pins_moved in
# build/b0_a0r7b against -0.760 and -0.065 ns on A0's extraction), and the repair stopped on a net that had no global
# route (RSZ-0074 on u_tags/_14821_). On a routed start the stored guides are therefore never loaded as routes; global
# routes are made for B0's nets alone (reroute, below), and every other net keeps A0's extraction.
set detailed_routes [grt::have_detailed_route $block]
set global_routes [expr {$detailed_routes || [grt::have_routes]}]
puts "start $start: global routes $global_routes, detailed routes $detailed_routes"
if {$detailed_routes && ![info exists ::env(B0_SPEF)]} {
    error "a routed start needs A0's extraction of it in B0_SPEF: B0 estimates only the nets that it changes"
}

# parasitics of the start, from A0's own extraction when B0_SPEF names it
# On a routed start the global routes are those of the nets that B0 changed, and only those have wires to estimate:
# their estimate is written to a SPEF file and read over A0's extraction, so that every other net, the clock nets among
# them, keeps A0's extracted parasitics. The resizer then estimates again each net that it edits, from its global route.
set estimated_spef $b0/estimated.$corner.spef
proc estimate {} {
    if {$::detailed_routes} {
        estimate_parasitics -global_routing -spef_file $::estimated_spef
        read_spef $::env(B0_SPEF)
        read_spef $::estimated_spef
    } elseif {$::global_routes} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
if {[info exists ::env(B0_SPEF)]} {
    read_spef $::env(B0_SPEF)
} else {
    estimate
}

# slack summary
proc ports_of {side pattern} {
    set ports {}
    foreach port [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}] {
        if {[string match $pattern [get_full_name $port]]} {
            lappend ports $port
        }
    }
    return $ports
}

proc worst_port_slack {side pattern} {
    set paths [find_timing_paths -$side [ports_of $side $pattern] -path_delay max -sort_by_slack]
    if {![llength $paths]} {
        return "     -"
    }
    return [format %6.3f [get_property [lindex $paths 0] slack]]
}

set summary [open $reports/slack.txt w]
puts $summary "stage        setup    tns      hold     coord_in coord_out axi_in"
proc slack_line {stage} {
    set line [format "%-12s %6.3f %8.3f %6.3f   %s   %s    %s" $stage [worst_slack -max] [total_negative_slack -max] \
        [worst_slack -min] [worst_port_slack from coord_*] [worst_port_slack to coord_*] [worst_port_slack from axi_*]]
    puts $::summary $line
    flush $::summary
    puts "slack $line"
}

proc clock_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

slack_line start
set start_arrivals [clock_arrivals]

# instances and net pins of the start
# Fill and taps are left out of every figure. Fill is removed and placed again around any routing change, and taps
# carry no signal and are never touched.
proc counted {inst} {
    return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[counted $inst]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$bterm getName] [$box xMin] [$box yMin]]
    }
    return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# frozen clock tree and registers
# Every net reached from the clock ports through buffers, inverters and clock gates is held, with the buffers and
# inverters on it. Registers and clock gates are held by barring every sequential cell from the repair instead, since
# a held instance also refuses a buffer in front of its data pins.
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm lite_clk] getNet]]
set clock_nets [dict create]
set clock_cells {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set buffer [regexp {__(clk)?(buf|inv)_} $master]
        if {$buffer || ([string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            if {$buffer} {
                lappend clock_cells $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# The resizer stops with an error where it would put a buffer in front of a held instance, such as A0's buffers at the
# SRAM pins, so the nets into those are held as well.
set guarded {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend guarded [$iterm getNet]
        }
    }
}
set guarded [lsort -unique $guarded]

set held {}
foreach object [concat [dict values $clock_nets] $clock_cells $guarded] {
    if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
    }
}
set sequential {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isSequential]} {
            lappend sequential [$master getName]
        }
    }
}
set_dont_use $sequential
puts "[dict size $clock_nets] clock nets, [llength $clock_cells] clock buffers and [llength $guarded] nets into held cells\
    held, [llength $sequential] sequential cells barred"

remove_fillers
if {$global_routes} {
    global_route -start_incremental
}

# coordinate pin order
# Outputs go along the edge in the order of the mean x of the registers that each comes from, so the bus reaches them
# untangled. The input goes by the cells behind its input buffer, the first logic its wire must reach. Placed by the
# registers that it reaches, coord_ready came 570 um west of that logic on a0-route-7 and missed its budget by
# 0.035 ns once routed.
proc pin_key {port} {
    if {[get_property $port direction] eq "input"} {
        set sinks {}
        foreach iterm [[[$::block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set inst [[lindex $sinks 0] getInst]
        if {[llength $sinks] == 1 && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            set sinks {}
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach iterm [[$output getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend sinks $iterm
                    }
                }
            }
        }
    } else {
        set sinks {}
        foreach point [get_fanin -to $port -startpoints_only -flat] {
            set iterm [sta::sta_to_db_pin $point]
            if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
                lappend sinks $iterm
            }
        }
    }
    if {![llength $sinks]} {
        error "[get_full_name $port] reaches no cell to place it by"
    }
    set total 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set total [expr {$total + $x}]
    }
    return [expr {$total / [llength $sinks]}]
}

set order {}
foreach port [get_ports coord_*] {
    lappend order [list [um [pin_key $port]] [get_full_name $port]]
}
set order [lsort -real -index 0 [lsort -dictionary -index 1 $order]]

# coordinate bus over the eastern 800 um of the north edge, on met2 tracks
set layer [$tech findLayer [dict get $pin_layers north]]
set track [um [$layer getPitch]]
set offset [expr {$track / 2.0}]
set span 800.0
set east [um [[$block getCoreArea] xMax]]
set west [expr {$east - $span}]
set step [expr {$span / ([llength $order] - 1)}]
set die [$block getDieArea]
set y [expr {[um [$die yMax]] - $pin_depth / 2.0}]
set size [list [um [$layer getWidth]] $pin_depth]
set pin_report [open $reports/pins.txt w]
puts $pin_report "port key_x pin_x"
set index 0
foreach entry $order {
    lassign $entry key name
    set x [expr {round(($west + $index * $step - $offset) / $track) * $track + $offset}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size $size -force_to_die_boundary
    puts $pin_report [format "%s %.2f %.2f" $name $key $x]
    incr index
}
close $pin_report
puts [format "%d coordinate pins on the north edge from %.2f to %.2f um" [llength $order] $west $east]

# Each moved port is connected again, so that the incremental global router takes its net as changed and does not keep
# the old route to the east edge.
foreach entry $order {
    set bterm [$block findBTerm [lindex $entry 1]]
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
}

# global routes of the nets that B0 changed
# The global router keeps the old route of a moved net, to the east edge, until its incremental round ends, and the
# parasitics estimated from that route hid the long new wires from the repair. The round is closed here, so that the
# moved nets are routed to their new pins before the estimate.
# On a routed start, closing the round takes the wires of every net that the round saw change, but routes again only
# those whose pins moved to another gcell (GlobalRouter::updateDirtyNets in 26Q2): a net whose cell was resized in place
# is left without wires and without a global route, and the resizer would stop on it when it builds its tree. A whole
# global route then routes every net without wires, which on a routed start are the nets that B0 changed, each to every
# pin it has; it also gives them their guides. The nets are then estimated again.
# The whole route runs without its critical-net pass: that pass clears every net's parasitics and estimates them from
# the partial routes, which on a routed start hold B0's nets alone, so it would rank nets on timing without A0's wires.
# In b0_fix1 it also gave 1001 EST-0350 warnings (missing route to pins of A0's nets) in the last whole route.
proc unwired_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
            incr count
        }
    }
    return $count
}

proc reroute {} {
    if {$::global_routes} {
        global_route -end_incremental
        if {$::detailed_routes} {
            puts "global route of [unwired_nets] nets without wires"
            global_route -congestion_iterations 30 -critical_nets_percentage 0
        }
        global_route -start_incremental
    }
    estimate
}

reroute
slack_line pins_moved

proc changed_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
            lappend names $name
        }
    }
    return $names
}

# repairs confined to B0's nets
# A repair acts on the nets named, every other net held, and on the cells that those nets reach, every other cell held.
# On a routed start only B0's nets have global routes to build the resizer's trees from, and every other net is timed
# on A0's extraction, where A0's own paths miss setup (-0.760 ns on a0r7b); holding the cells that no B0 net reaches
# keeps the timing repair from resizing A0's logic for them. A held cell's input nets are all held, so the resizer is
# never asked to put a buffer in front of it.
proc repair_held {names script} {
    set held {}
    set reached [dict create]
    foreach net [$::block getNets] {
        if {[dict exists $names [$net getName]]} {
            foreach iterm [$net getITerms] {
                dict set reached [[$iterm getInst] getName] 1
            }
        } elseif {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [$::block getInsts] {
        if {![dict exists $reached [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "repair on [dict size $names] nets and [dict size $reached] cells, [llength $held] nets and cells held"
    catch {uplevel #0 $script} message options
    foreach object $held {
        $object setDoNotTouch 0
    }
    return -options $options $message
}

proc name_set {names} {
    set set [dict create]
    foreach name $names {
        dict set set $name 1
    }
    return $set
}

# coordinate nets
# Their wires are estimated until B0's own extraction, so they are repaired with the flow's margins for global-route
# parasitics, every other net held.
proc repair_alone {names} {
    repair_held $names {repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin}
}

set coordinate_nets [dict create]
foreach entry $order {
    dict set coordinate_nets [[[$block findBTerm [lindex $entry 1]] getNet] getName] 1
}
repair_alone $coordinate_nets

# timing repair, new and resized cells only
# The repair acts on the nets that B0 has changed so far, each given a global route first.
reroute
repair_held [name_set [changed_nets]] {
    repair_design
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# legal placement
# Every start cell that kept its master is locked, so only new and resized cells move.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name] && \
            [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# second repair on the final guides
# The incremental route lengthens some repaired nets, as in A0's global routing. On a0-route-7's global-route database
# it left 27 coordinate pins up to 0.50 ns, over the margin's 0.45 ns, so every net that B0 changed is repaired once
# more, alone, on its final guides.
if {$global_routes} {
    reroute
    repair_alone [name_set [changed_nets]]
    legalize
}

foreach object $held {
    $object setDoNotTouch 0
}

# incremental routing
set touched [changed_nets]
set rewired 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "[llength $touched] nets new or changed, $rewired of them still had wires and lost them here"
if {$global_routes} {
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    # The incremental round leaves the nets that it saw change in place without guides of this netlist; a whole route
    # of the nets without wires, every net that B0 changed, gives each of them guides to all its pins.
    if {$detailed_routes} {
        puts "global route of [unwired_nets] nets without wires"
        global_route -congestion_iterations 30 -critical_nets_percentage 0 -congestion_report_file $reports/congestion.rpt
    }
}
if {$detailed_routes} {
    # The clock wires stay ROUTED. Written FIXED for the routing and antenna rounds (b0-route-7), they left met1 shorts
    # with B0's new nets that the router did not count (2 in b0-route-7; 3 and a spacing error in b0-proxy-1, on a
    # detailed-route start), and kept the clock arrival no closer to A0's: on the same start, without them, sign-off's
    # routing check was clean and 1,398 clock pins moved by more than 10 ps at ss (worst 43.8 ps) against 1,411 (42.8
    # ps) with them (b0-proxy-2).
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    # Antenna rounds are judged and repaired on the nets that B0 routed. A0's own leftovers are A0's, and diodes on
    # them would be changes to nets that B0 leaves alone. A diode goes beside each pin of B0's nets over the ratio,
    # placed with every other cell locked, and those nets are routed again, up to three rounds. The diodes are placed
    # here, not by repair_antennas, which crashed in dbInst::getBBox from RepairAntennas::setDiodeLoc (signal 11) on
    # a0-make-7's final database, the first start on which B0's nets broke the ratio (3 violations), as it had in the
    # patch round (flow/eco_patch_antennas.tcl).
    proc touched_antennas {nets} {
        set count 0
        foreach net $nets {
            incr count [check_antennas -net $net]
        }
        return $count
    }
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
    set touched_names [dict create {*}[concat {*}[lmap name $touched {list $name 1}]]]
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diode_index 0
    for {set round 0} {$round < 3 && [touched_antennas $touched]} {incr round} {
        check_antennas -report_file $reports/antennas_$round.rpt
        set diodes {}
        set nets [dict create]
        foreach pin [antenna_pins $reports/antennas_$round.rpt] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "antenna report names $pin, which is not in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {![dict exists $touched_names [$net getName]]} continue
            set diode [odb::dbInst_create $block $diode_master b0_diode_[incr diode_index]]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend diodes $diode
            dict set nets [$net getName] $net
        }
        if {![llength $diodes]} {
            error "antenna round $round: B0's nets break the ratio, and the report names none of their pins"
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "antenna round $round: $diode_index diodes so far, on [dict size $nets] of B0's nets"
        puts "global route of [unwired_nets] nets without wires"
        global_route -congestion_iterations 30 -critical_nets_percentage 0 -congestion_report_file $reports/congestion.rpt
        detailed_route -output_drc $reports/drc.rpt -verbose 1
    }
    check_antennas -report_file $reports/antennas.rpt
}

# fill
# The padding guides only the placement of new cells. Fill and the placement check go without it, as in A0's own
# routing stage, so that A0 cells left within it do not stop the ECO.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if {$detailed_routes} {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
} else {
    puts "the start has no detailed routes: B0 is left unrouted, with no parasitics or GDS"
}
check_placement -verbose
global_connect

# instance count against 3% of A0
set base [dict size $start_cells]
set added 0
set resized 0
set moved 0
set changed 0
set changes [open $reports/eco_instances.txt w]
foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        incr changed
        puts $changes "added $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    set new_master [[$inst getMaster] getName]
    set kinds {}
    if {$master ne $new_master} {
        incr resized
        lappend kinds resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        lappend kinds moved
    }
    if {[llength $kinds]} {
        incr changed
        puts $changes "[join $kinds ,] $name $master $new_master"
    }
    dict unset start_cells $name
}
set removed [dict size $start_cells]
dict for {name entry} $start_cells {
    incr changed
    puts $changes "removed $name [lindex $entry 0]"
}
close $changes
set limit [expr {int(0.03 * $base)}]
set count [open $reports/eco_count.txt w]
foreach {key value} [list pins_moved [llength $order] a0_instances $base limit $limit added $added removed $removed \
    resized $resized moved $moved changed $changed within_limit [expr {$changed <= $limit ? "yes" : "no"}]] {
    puts $count "$key $value"
    puts "eco_count $key $value"
}
close $count

# B0 hand-off
set final $b0/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $final/$design.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
    $final/${design}_pg.v
if {$detailed_routes} {
    foreach extracted {ss tt ff} {
        extract_corner $extracted $final/$design.$extracted.spef
    }
    read_spef $final/$design.ss.spef
} else {
    estimate
}
slack_line final
close $summary

# clock arrival at the registers against the start
set arrival_limit 0.010
set worst 0.0
set worst_pin ""
set over 0
dict for {pin arrival} [clock_arrivals] {
    if {![dict exists $start_arrivals $pin]} continue
    set shift [expr {$arrival - [dict get $start_arrivals $pin]}]
    if {abs($shift) > $arrival_limit} {
        incr over
    }
    if {abs($shift) > abs($worst)} {
        set worst $shift
        set worst_pin $pin
    }
}
set arrival_report [open $reports/clock_arrival.txt w]
puts $arrival_report [format "corner %s\nregisters %d\nlimit_ns %.3f\nover_limit %d\nworst_shift_ns %.4f\nworst_pin %s" \
    $corner [dict size $start_arrivals] $arrival_limit $over $worst $worst_pin]
close $arrival_report
puts [format "clock arrival moved by at most %.4f ns (%s), at %d registers by more than %.3f ns" $worst $worst_pin \
    $over $arrival_limit]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# slew and capacitance on the nets that B0 routed
# The timer prints names without the database's escapes (rd_data[16] for rd_data\[16\]).
set routed_pins [dict create]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        dict set routed_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $name
    }
    foreach bterm [$net getBTerms] {
        dict set routed_pins [string map {\\ {}} [$bterm getName]] $name
    }
}
set routed_report [open $reports/routed_electrical.txt w]
set check ""
set over 0
set channel [open $reports/electrical.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $routed_pins $pin]} {
        puts $routed_report "$check $line"
        incr over
    }
}
close $channel
close $routed_report
puts "$over of [dict size $routed_pins] pins on the [llength $touched] nets that B0 routed are over a limit"
set ports $reports/ports.rpt
report_checks -path_delay max -to [ports_of to coord_*] -format full_clock_expanded -digits 3 > $ports
report_checks -path_delay max -from [ports_of from coord_*] -format full_clock_expanded -digits 3 >> $ports
report_checks -path_delay max -from [ports_of from axi_*] -format full_clock_expanded -digits 3 >> $ports
