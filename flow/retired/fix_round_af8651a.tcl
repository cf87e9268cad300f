# Layout patches of the fix round for the layout of RTL af8651a (runs a0-route-7 and a0-make-3 to a0-make-6).
# Nothing in the flow, make or CI sources this file. Each patch names cells or nets of that layout only, and the second
# stops its session where they are missing, so the fix round of the current RTL's layout runs without them. They run
# as part of the fix round at commit d2e2f35: the first block in flow/eco_fix.tcl (its first session, before the
# clock-pin upsizing), the second in flow/eco_fix_hold.tcl (its hold session, ahead of route_without_adjustments).
# Neither block runs alone: each uses the session's $block, $summary and the procedures of flow/eco_lib.tcl.

# flow/eco_fix.tcl at d2e2f35
# Sign-off's layout check on a0-route-7 after the ECO round found one npc.2 spacing error (nitride poly cut, 0.27 um)
# where an o21ai_0 abuts an and2_0 on its right, two cells of the placement stage. The o21ai_0 moves one site left into
# the filler gap, so that the two no longer abut; the move is made only where that pair and the gap are still found.
proc npc_gap {block left right} {
    set a [$block findInst $left]
    set b [$block findInst $right]
    if {$a eq "NULL" || $b eq "NULL"} {
        return "not found"
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    if {$ay != $by || $ax + [[$a getMaster] getWidth] != $bx} {
        return "no longer abutting"
    }
    foreach other [$block getInsts] {
        if {$other eq $a || [[$other getMaster] getType] eq "CORE_SPACER"} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $ax && [$obox xMax] > $ax - $site && [$obox yMin] <= $ay && [$obox yMax] > $ay} {
            return "no free site left of $left"
        }
    }
    $a setLocation [expr {$ax - $site}] $ay
    return "moved $left one site left"
}
puts $summary "npc.2 at u_regs/_4724_ and u_regs/_4719_: [npc_gap $block u_regs/_4724_ u_regs/_4719_]"

# flow/eco_fix_hold.tcl at d2e2f35
# Nets whose wires the router breaks. In a0-make-3 detailed routing on this session's database stopped with DRT-0206
# (checkConnectivity error) on these three nets in both tries, each time in an iteration that rips routed nets: all
# three in the fourth iteration of the first try; two in the fourth of the second, and the third in the ninth of its
# restart. u_tags/_02148_ and net28351 kept their wires through the fix round's first two sessions, and the router
# left a branch of each unconnected once it had ripped part of the net. In a scratch run of the same session whose
# first two lost their wires beforehand, routing passed five iterations without a stop. So the three lose their wires
# before the round's global route and are laid whole; a name that the database lacks stops the session.
set whole_nets {u_tags/_02148_ u_tags/_10912_ net28351}
set cleared [clear_wires [lmap name $whole_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name, listed to lose its wires before routing, is not in the database"
    }
    set net
}]]
puts $summary "before routing: $cleared of [llength $whole_nets] nets that the router broke in a0-make-3 lost their\
    wires ([join $whole_nets {, }])"
flush $summary
# Cells moved before routing. In a0-make-4 and a0-make-5 the routing left one met1 short between u_tags/_12228_ and
# u_tags/net22000 at (2,584.90, 892.94 um), and cycles that took the wires off the first alone (a0-make-5) or off both
# (a0-make-4) left it again at the same place. It lies at pin A of the nor2_1 u_tags/_36051_, a li1 pad of 0.35 by
# 0.25 um at (2,585.40, 893.36 um), read in the DEF of scratch run s1's database after the first attempt: the met1
# tracks beside it carry through-runs of other nets at y 893.01 (net22000, 34 um over the pin row) and 893.69, the
# track of the pin is taken on both sides by other nets' pins and stubs, and met2 over the pin and on the next track
# west carries two other nets, so the pin has no legal way out. The same row has 22 free sites from x 2,587.04 um
# east, over which the wires lie far sparser, and the cell's output load, u_tags/_36054_, lies further east at
# 2,611.42 um. So the cell moves 13 sites east into them, and its three nets lose their wires (the two inputs, from
# the cells at 2,577.38 and 2,582.44 um, grow by 6 um, and the output shortens by as much). The move is made only
# where the cell and the free sites are found as listed; anything else stops the session. Filler cells in the way,
# if any, are removed; the session places filler again at its end.
set moved_cells {u_tags/_36051_ 2584280 892160 13}
proc move_into_free_sites {block name x y sites} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name, listed to move before routing, is not in the database"
    }
    if {[$inst getLocation] ne [list $x $y]} {
        set at [join [lmap v [$inst getLocation] {um $v}] {, }]
        error "cell $name, listed to move from ([um $x], [um $y]), lies at ($at)"
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set to [expr {$x + $sites * $site}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set fillers {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMax] <= $to || [$box xMin] >= $to + $width || [$box yMax] <= $y || [$box yMin] >= $y + $height} {
            continue
        }
        if {[[$other getMaster] getType] ne "CORE_SPACER"} {
            error "cell $name cannot move $sites sites east: [$other getName] lies there"
        }
        lappend fillers $other
    }
    foreach filler $fillers {
        odb::dbInst_destroy $filler
    }
    $inst setLocation $to $y
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}
foreach {name x y sites} $moved_cells {
    set nets [move_into_free_sites $block $name $x $y $sites]
    puts $summary "before routing: $name moved $sites sites east; [clear_wires $nets] of its [llength $nets] nets lost\
        their wires ([join [lmap net $nets {$net getName}] {, }])"
    flush $summary
}
