# Room at a routed database's last violations, for the patch round (flow/eco_patch.tcl)
# In a0-make-4 and a0-make-5 the fix round's routing ended each time with one or two shorts in the tag unit's east part
# that no cycle cleared, since a cycle takes the wires off the nets that the violation names, and the wires that box
# the spot in belong to other nets: at the short of a0-make-5's second try between u_tags/_11349_ and VDD, met2 over
# the driver's pin and on the tracks beside it was taken by the stubs and vias of six other nets. In scratch run b5 on
# the database of that try's first attempt (scratch run s2, two such shorts against the rails), every signal net with
# a wire within 1 um of either short lost its wires (21 nets, u_tags/net22000 among them); a global route without
# adjustments and detailed routing on a fresh call went 976, 246, 191, 104, 62, 38, 38 and 0 violations, clean at its
# seventh iteration (6 threads).

# the boxes (dbu) of a detailed-route report's violations; a violation without exactly one box, or a line that names a
# box and does not parse, stops the session
proc report_boxes {report} {
    if {![file exists $report]} {
        error "no detailed-route report $report"
    }
    set boxes {}
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        } elseif {[string match *bbox* $line]} {
            close $channel
            error "unparsed line in $report: $line"
        }
    }
    close $channel
    if {[llength $boxes] != $count} {
        error "$report has $count violations and [llength $boxes] boxes"
    }
    return $boxes
}

# the signal nets, clock nets aside, with a wire shape (segment or via) within the reach (um) of one of the boxes
proc nets_over {block boxes reach clock_nets} {
    set reach [dbu $reach]
    set nets [dict create]
    if {![llength $boxes]} {
        return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        set near 0
        while {!$near && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                foreach violation $boxes {
                    lassign $violation x0 y0 x1 y1
                    if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && \
                        [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
        }
        if {$near} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
