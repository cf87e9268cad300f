# Detailed routing of a round's nets on a routed database, in cycles, for the fix round's hold session
# (flow/eco_fix_hold.tcl) and the patch round (flow/eco_patch.tcl, flow/eco_patch_antennas.tcl).
#
# Stops. In a0-make-2 (sixth to eighth tries) the router stopped with DRT-0206 (checkConnectivity error) after its fourth
# iteration, each time on u_tags/_02148_ and net28351, which kept their A0 wires through the fix round's ss session;
# the likely cause is the rip-up of that iteration. The nets that it names lose their wires, get guides from a global
# route of the nets without wires, and the routing runs again from what the database holds after the stop: in the
# seventh try the retry started from 890 violations against the first attempt's 3,284, so the stopped attempt's
# routing was kept. A stop with DRT-1231 (a pin without an access point) is mended the same way, on the nets of the
# pins it names. The names are read from the session's log, since the errors carry only the message ID. At most three
# stops are mended in one call.
#
# Cycles. In the eighth try the retry reached 172 violations at its 18th iteration and stayed there, with the same wire
# length, through its 40th: the router kept reworking the same spots in the tag unit's east part. In the seventh try's
# report (450 violations), 404 lay between two nets, on 209 nets in all, and two nets had 40 each. So an attempt stops
# after its iteration route_cycle_iterations; nets that its report names lose their wires (which ones is set out
# below), a global route gives them new guides, and the next attempt starts from there, for up
# to route_cycles cycles. No attempt runs the router's full schedule: in a0-make-4 the fix round's routing reached one
# violation (a met1 short between u_tags/_12228_ and u_tags/net22000) at its 13th iteration, after which each of the
# router's "stubborn tiles" iterations took 3 to 5 minutes, and the 53rd over 11, without a change; in scratch run d2
# the same two nets, with their wires taken off and new guides, routed clean in 6 iterations. What an attempt leaves
# after the last cycle goes to the round's summary, and sign-off's routing check judges it. Each attempt's count goes
# to the summary.
set route_cycle_iterations 15
set route_cycles 3
# Which nets lose their wires in a cycle. In a0-make-4's third try each of three cycles routed both nets of that short
# again on new guides, and the router left the same short between them at the same place (2,584.90, 892.94 um) each
# time; taking off as well the nets of every cell within 10 um of a violation (91 nets, then 267) ended both cycles at 8
# violations, the short among them. Of the short's two nets, u_tags/_12228_ has 2 pins, and u_tags/net22000 has 7 over
# about 100 by 80 um of the tag unit's congested east part. In scratch runs on the database of the first attempt, a
# global route of both nets (b1, with met1's capacity cut by 90 percent at the spot; b2, with the nand2_1 u_tags/_35763_
# moved four sites east) detoured the second over about 280 by 270 um, and routing then began from 177 and 194
# violations; a global route of the first alone gave it guides up to met4 and down onto its pin from the north, away
# from the second's met1 run over the pin row (b3). So of the signal nets that a violation names, only those with the
# fewest pins lose their wires, and the others stay as the obstacles that they are.
# Progress. In a0-make-5's second try the first attempt ended at 2 violations (two met1 shorts of u_tags/_11376_ and
# u_tags/_11349_ against the rails) and its three cycles at 4, 6 and 6, the same two shorts at the same places each
# time, at 12 to 16 minutes a cycle; every antenna round and the patch round run cycles too. So the cycles stop once
# an attempt ends with no fewer violations than the one before it.

# the count of a detailed-route report's violations and the nets that lose their wires for them: for each violation,
# of the nets it names (clock nets only where it names nothing else), those with the fewest pins; a report that names
# a net the database lacks stops the session
proc violation_nets {block report clock_nets} {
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
            if {![dict exists $clock_nets [$net getName]]} {
                lappend data $net
            }
        }
        set fewest {}
        set least -1
        foreach net [expr {[llength $data] ? $data : $named}] {
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {$least < 0 || $pins < $least} {
                set fewest [list $net]
                set least $pins
            } elseif {$pins == $least} {
                lappend fewest $net
            }
        }
        foreach net $fewest {
            dict set nets [$net getName] $net
        }
    }
    close $channel
    return [list $count [dict values $nets]]
}

# Detours. A round's global route routes only the nets without wires, and counts the wires of every other net as usage
# of its gcells. Where the detailed router has packed the tag unit's east part beyond the global router's capacity, that
# route finds no room there and lays the round's nets around it: in a0-make-5 the fix round's hold session's route laid
# u_tags/g_lane_stage[2].row_sel[67], which had lost its wires for one hold buffer on its scan-data load, over 1,990 um
# against 333 um in the ECO round (half-perimeter 228 um), and ten more tag-unit nets at three to seven times their
# half-perimeter (read in scratch runs det and grb on that database and the round's saved stages). Those nets drove
# the round's setup miss of -1.632 ns and its worst slews at ss. Fewer congestion iterations did not cure it: on the
# fix round's first session's database, 5 iterations left 75 congested gcells and u_tags/net21227's guides at 2,367 um
# of guide length (30 iterations: 29 and 3,912), and timing-critical priority (-critical_nets_percentage 10) changed
# nothing. A tree that connects a net's pins lies within their bounding box, so a net whose guides reach more than
# detour_reach um beyond that box was laid around the congestion. Its guides on the signal layers are replaced by a
# spine within the box, on each signal layer: a trunk along the box's longer side at the pins' median, and a branch
# from each pin to the trunk, each three gcells wide and set on the gcell grid; the router's one-gcell access guides
# below them stay. The detailed router then lays the net close to its half-perimeter and resolves the crowding there,
# where its old wires had found room. In a0-make-6 the whole box served as the guides instead, and the router's
# guides-tiles iterations, which work round the guides of the nets in violation, took 25 and 29 minutes at the end of
# the first attempt and over an hour in the first cycle, at about one thread. With the spine (scratch run sp1, the
# same session to the end of its first attempt) every iteration was an ordinary one of 0.3 to 5 minutes, the attempt
# ended at 82 violations in 44 minutes, the detoured nets came out within 1.7 times their ECO-round length
# (u_tags/net21227 799 um, against 477 in the ECO round and 2,240 in a0-make-5), and setup on its extraction at ss, with
# those violations left, read -0.385 ns, against -1.632 ns after a0-make-5's fix round. A net whose box meets an SRAM is left as routed, since the
# macro blocks the lower layers inside the box and a way around it is no detour (the routed A0 has hundreds of such
# nets, up to 310 um beyond their pins' box, read in scratch run det on the ECO round's database). Each net that takes
# a spine, and its reach, go to the summary.
set detour_reach 20.7

proc straighten_detours {block summary} {
    global detour_reach signal_layers
    set tech [[ord::get_db] getTech]
    set layers {}
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq [lindex $signal_layers 0]} {
            set inside 1
        }
        if {$inside} {
            lappend layers $layer
        }
        if {[$layer getName] eq [lindex $signal_layers end]} break
    }
    if {[llength $layers] < 2} {
        error "signal layers $signal_layers not found among the routing layers"
    }
    set bottom [[lindex $layers 0] getRoutingLevel]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set reach [dbu $detour_reach]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set straightened {}
    set around 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] ne "NULL" || [llength [$net getBTerms]]} continue
        set guides [$net getGuides]
        if {![llength $guides] || [llength [$net getITerms]] < 2} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        lassign [lrange $pins 0 3] px0 py0 px1 py1
        foreach {x0 y0 x1 y1} $pins {
            set px0 [expr {min($px0, $x0)}]; set py0 [expr {min($py0, $y0)}]
            set px1 [expr {max($px1, $x1)}]; set py1 [expr {max($py1, $y1)}]
        }
        set far 0
        foreach guide $guides {
            set box [$guide getBox]
            set far [expr {max($far, $px0 - [$box xMin], $py0 - [$box yMin], [$box xMax] - $px1, [$box yMax] - $py1)}]
        }
        if {$far <= $reach} continue
        # the pins' box on the gcell grid, one gcell wider on each side, within the die
        set i [lsearch -integer -sorted -bisect $xs $px0]
        set gx0 [lindex $xs [expr {max($i - 1, 0)}]]
        set i [lsearch -integer -sorted -bisect $ys $py0]
        set gy0 [lindex $ys [expr {max($i - 1, 0)}]]
        set i [lsearch -integer -sorted -bisect $xs $px1]
        set gx1 [expr {$i + 2 < [llength $xs] ? [lindex $xs [expr {$i + 2}]] : [$die xMax]}]
        set i [lsearch -integer -sorted -bisect $ys $py1]
        set gy1 [expr {$i + 2 < [llength $ys] ? [lindex $ys [expr {$i + 2}]] : [$die yMax]}]
        set macro 0
        foreach box $macros {
            lassign $box mx0 my0 mx1 my1
            if {$mx0 < $gx1 && $mx1 > $gx0 && $my0 < $gy1 && $my1 > $gy0} {
                set macro 1
                break
            }
        }
        if {$macro} {
            incr around
            continue
        }
        foreach guide $guides {
            if {[[$guide getLayer] getRoutingLevel] >= $bottom} {
                odb::dbGuide_destroy $guide
            }
        }
        # spine: a trunk along the longer side of the pins' box at the pins' median, and a branch from each pin to it,
        # each three gcells wide, on every signal layer
        set gw [expr {[lindex $xs 1] - [lindex $xs 0]}]
        set centres {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set boxes {}
        if {$px1 - $px0 >= $py1 - $py0} {
            set ty [lindex [lsort -integer [lmap c $centres {lindex $c 1}]] [expr {[llength $centres] / 2}]]
            lappend boxes [list [expr {$px0 - $gw}] [expr {$ty - $gw}] [expr {$px1 + $gw}] [expr {$ty + $gw}]]
            foreach c $centres {
                lassign $c cx cy
                lappend boxes [list [expr {$cx - $gw}] [expr {min($cy, $ty) - $gw}] [expr {$cx + $gw}] [expr {max($cy, $ty) + $gw}]]
            }
        } else {
            set tx [lindex [lsort -integer [lmap c $centres {lindex $c 0}]] [expr {[llength $centres] / 2}]]
            lappend boxes [list [expr {$tx - $gw}] [expr {$py0 - $gw}] [expr {$tx + $gw}] [expr {$py1 + $gw}]]
            foreach c $centres {
                lassign $c cx cy
                lappend boxes [list [expr {min($cx, $tx) - $gw}] [expr {$cy - $gw}] [expr {max($cx, $tx) + $gw}] [expr {$cy + $gw}]]
            }
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set i [lsearch -integer -sorted -bisect $xs $bx0]
            set bx0 [lindex $xs [expr {max($i, 0)}]]
            set i [lsearch -integer -sorted -bisect $ys $by0]
            set by0 [lindex $ys [expr {max($i, 0)}]]
            set i [lsearch -integer -sorted -bisect $xs $bx1]
            set bx1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
            set i [lsearch -integer -sorted -bisect $ys $by1]
            set by1 [expr {$i + 1 < [llength $ys] ? [lindex $ys [expr {$i + 1}]] : [$die yMax]}]
            foreach layer $layers {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
            }
        }
        lappend straightened [format "%s %.1f" [$net getName] [um $far]]
    }
    set line "detours: [llength $straightened] nets with guides over $detour_reach um beyond their pins' box took a\
        spine as their guides[expr {[llength $straightened] ? " ([join $straightened {, }] um)" : ""}]; $around more whose box\
        meets an SRAM kept theirs"
    puts $line
    puts $summary $line
    flush $summary
    return [llength $straightened]
}

# a global route of the nets without wires, as every route of the round's nets runs, with their detours taken out
proc round_global_route {report summary} {
    global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion -congestion_report_file $report
    straighten_detours [ord::get_db_block] $summary
}

# Resized cells. eco_place_and_rewire (flow/eco_lib.tcl) takes the wires off each net whose pins' cells or places
# changed, but a cell that a repair resized where it stood keeps its name and place, so its nets kept wires laid to the
# old master's pin shapes. Sign-off's routing check on the final database of a0-make-5's fix round found 7 open nets
# that the router had not reported, each at a pin of a cell that the fix round's setup repair had resized in place:
# u_tags/_24768_ nand3_1 to nand3_2, u_regs/_3614_ nor2_1 to nor2_2, u_regs/_3611_ inv_1 to inv_2, and the delay cells
# hold28386 and u_regs/hold28343 to buf_2, among the pins that it names (masters and places read in the ECO round's
# database, the fix round's first session's and the final one, scratch run opens). So each signal net of a cell whose
# master changed loses its wires too, clock nets among them. flow/eco_lib.tcl stays as it is, since it keys the ECO
# round, whose result is built. Returns the count of resized cells, of nets that lost their wires and of their nets.
proc rewire_resized {block masters} {
    set nets [dict create]
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        incr resized
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [list $resized [clear_wires [dict values $nets]] [dict size $nets]]
}

# Every global route here names its congestion report. In a0-make-4's fourth try a route without the option, after
# one with it, wrote its report into the working folder under a name of stray bytes (64 kB, 09:30 UTC); the file of
# a0-make-3 named with the tail of an error text of this file likely came the same way. The router seems to keep the
# last name given after its string is gone.
proc route_in_cycles {block drc_report summary} {
    global route_cycle_iterations route_cycles
    set clock_nets [clock_network $block]
    set cycles 0
    set stops 0
    set last 0
    while {1} {
        flush stdout
        set offset [log_offset]
        if {[catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_cycle_iterations} \
            message]} {
            if {[incr stops] > 3 || (![string match *DRT-0206* $message] && ![string match *DRT-1231* $message])} {
                error $message
            }
            set nets [stopped_nets $block $message $offset]
            set cleared [clear_wires $nets]
            if {!$cleared} {
                error "$message, and no wire of the nets it names could be cleared"
            }
            set line "routing stopped ([string range $message 0 60]), stop $stops: $cleared nets lost their wires\
                ([join [lmap net $nets {$net getName}] {, }])"
            puts $line
            puts $summary $line
            flush $summary
            round_global_route [file dirname $drc_report]/congestion_cycles.rpt $summary
            continue
        }
        lassign [violation_nets $block $drc_report $clock_nets] count nets
        puts $summary "routing: to iteration $route_cycle_iterations, $count violations;\
            [llength $nets] nets to lose their wires"
        flush $summary
        if {!$count || $cycles >= $route_cycles || ![llength $nets]} {
            return $count
        }
        if {$cycles && $count >= $last} {
            puts $summary "routing: no fewer violations than the attempt before ($last), so the cycles stop"
            flush $summary
            return $count
        }
        set last $count
        incr cycles
        set line "routing cycle $cycles: the [llength $nets] nets of $count violations"
        set cleared [clear_wires $nets]
        append line ": $cleared nets lost their wires"
        puts $line
        puts $summary $line
        flush $summary
        round_global_route [file dirname $drc_report]/congestion_cycles.rpt $summary
    }
}

# The round's global route on a routed database
# The layer adjustments of flow/settings.tcl keep room for pin access in a route from scratch. On a routed database the
# nets that keep their wires already take their tracks, which the global router counts, so the adjustments come on top
# and leave no room where A0 is dense. In a0-make-3's first try the fix round's global route had 50 congested gcells,
# each with a capacity of 0; the guide of u_tags/net26834 ran up a met4 column at x 2,573 to 2,580 um, and after 20
# iterations and one cycle the router still had 40 shorts on that net there, 172 violations in all. Without the
# adjustments the same route had 34 congested gcells. a0-make-3's second try also took the wires off the nets near them
# (4,296 nets within two gcells), which left 11 congested gcells but started detailed routing from 44,266 violations
# (20,386 after three iterations in a0-make-4's first try). Without that rip-up, in scratch run d0 of a0-make-4 (the
# same hold session, 36 congested gcells), routing went 1,731, 467, 446, 158, 80 and 58 violations in its first six
# iterations and 7 after its tenth. So the round's global routes run with no adjustment, and no net loses its wires for
# room; the count of congested gcells goes to the summary.

# the boxes of the congested gcells in a global router's congestion report; the router writes one only where it leaves
# congestion, so that a route whose report is gone beforehand and not written after has none
proc congested_boxes {file} {
    if {![file exists $file]} {
        return {}
    }
    set boxes {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        } elseif {[string match *bbox* $line]} {
            error "unparsed line in $file: $line"
        }
    }
    close $channel
    return $boxes
}

proc route_without_adjustments {reports summary} {
    foreach layer {met1 met2 met3 met4} {
        set_global_routing_layer_adjustment $layer 0
    }
    file delete $reports/congestion.rpt
    round_global_route $reports/congestion.rpt $summary
    set line "global route without adjustments: [llength [congested_boxes $reports/congestion.rpt]] congested gcells"
    puts $line
    puts $summary $line
    flush $summary
}
