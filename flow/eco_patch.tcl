source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_route_cycles.tcl]

# patch round on the fix round's routed database, at ss
# Sign-off on a0-route-7 after the fix round left three classes, each read from its report:
# - setup -0.207 ns on 15 enables of the tag unit's lane-stage clock gates. All 15 hang from one net, the stall term
#   u_tags/_00000_ (a nand2_8), through a chain of five or six buf_16 that repair laid eastward over 850 um, one load
#   group at each stage; the chain spends 2.35 ns where the wire alone costs a few tens of ps at ss.
# - 30 pins over the 0.75 ns slew limit at ss: a buffer whose only load was an antenna diode 313 um away (rebuffer28091,
#   left by the ECO round), three SRAM write-data nets of one load over 1,000 to 1,160 um with no repeater, two
#   multi-load nets of the tag unit (a row-select flip-flop's output and place22030), and clock trunk nets.
# - 6 clock pins over 150 ps at tt, each a register fed by a far buffer of the ECO round over 100 to 270 um of wire.
# The round mends the first two classes on data nets and the third by a buffer beside each far register, and routes
# the nets that it changes. Clock nets over the slew target are left to the ECO and fix rounds, which route them
# again on the upper layers ahead of a hold repair at ff (flow/eco_lib.tcl, route_on_upper_layers).
# Sign-off on the round's first result (a0-route-7 after the patch round, 15 pins at ss) showed two of its own fixes
# short: the end buffer of the enable chain drove 19 enables over about 300 um (0.974 ns at two of them), and the
# row-select flip-flop drove the wire to the buffer at its far loads from its own weak output (0.811 ns at Q). Enables
# spread wider than a group's span now get an end buffer for each group, and a weak driver of a multi-load net whose
# far loads lie beyond its reach is resized to its _4 twin, or gets a buffer beside it where it has none.
# On a0-make-7 after its fix round, the stall term fed 136 enables in 33 groups over the tag unit through a tree that
# the fix round's repair had built. A chain to 33 end buffers read -0.882 ns on the round's estimate, and a tree of
# three levels of end buffers -0.237 ns, against -0.189 ns before: a uniform tree loses the repair's short branches to
# the critical gates. A chain for the 25 enables of the coordinate output's push term (4 groups) loaded the driver
# that u_coord_out/coord_valid's path shares, -0.376 ns there on the estimate. Enables in more than
# patch_enable_groups groups now keep their tree. On the same layout,
# the buffer beside a far register brought u_coord_out/coord_valid's clock 0.11 ns earlier, on a path at -0.248 ns: a
# register whose data pins have less setup slack than patch_far_slack keeps its far buffer.
# The slew target at ss against sign-off's 0.75 ns, the setup slack under which a clock-gate enable gets a buffer chain
# of its own, the span of one buffer on such a chain and on a repeated data net, how far a load or diode lies from its
# driver or register to count as near, how far a register lies from its far buffer to get one of its own, and the
# cells.
set patch_slew_target 0.70
set patch_enable_slack 0.05
set patch_enable_span 900.0
set patch_repeater_span 500.0
set patch_near 40.0
set patch_far_radius 100.0
set patch_enable_group_span 150.0
set patch_enable_groups 1
set patch_far_slack 0.05
set patch_driver_reach 150.0
set patch_buffer sky130_fd_sc_hd__buf_8
set patch_enable_buffer sky130_fd_sc_hd__buf_16
set patch_clock_buffer sky130_fd_sc_hd__clkbuf_4

load_stage eco_fix
source [file join [file dirname [info script]] eco_session.tcl]
set reports $build/reports/eco_patch
file mkdir $reports
puts "[clean_names $block] names cleaned"
# the extraction of flow/eco_patch_extract.tcl
read_spef $reports/start.ss.spef

set summary [open $reports/slack.txt w]
puts $summary "ss, extracted with the kit's max rules:"
puts $summary [slack_line start]
# sign-off's slew limit, less the round's margin, on every pin; the SRAMs' own limits stay
set_max_transition $patch_slew_target [current_design]
report_check_types -max_slew -violators > $reports/slew_start.rpt
lassign [eco_snapshot $block] masters before
remove_fillers

set buffer_master [[ord::get_db] findMaster $patch_buffer]
set enable_master [[ord::get_db] findMaster $patch_enable_buffer]
set clock_master [[ord::get_db] findMaster $patch_clock_buffer]
set patch_index 0
proc patch_cell {master x y} {
    global block patch_index
    set inst [odb::dbInst_create $block $master patch_[incr patch_index]]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}
proc patch_net {} {
    global block patch_index
    return [odb::dbNet_create $block patch_net_[incr patch_index]]
}
proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc is_diode {iterm} {
    return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}
# Buffers on the line from a net's driver to a point, one each span: with first, one beside the driver; with last, one
# at the point. The loads named move from their nets to the last buffer's net. Returns the count of buffers.
proc chain_to {net point loads master span first last} {
    set from [[[net_driver $net] getInst] getLocation]
    set steps [expr {max(1, int(ceil([distance $from $point] / double($span))))}]
    set input $net
    set cells 0
    for {set step [expr {$first ? 0 : 1}]} {$step <= ($last ? $steps : $steps - 1)} {incr step} {
        set x [expr {[lindex $from 0] + ([lindex $point 0] - [lindex $from 0]) * $step / double($steps)}]
        set y [expr {[lindex $from 1] + ([lindex $point 1] - [lindex $from 1]) * $step / double($steps)}]
        set inst [patch_cell $master $x $y]
        [$inst findITerm A] connect $input
        set input [patch_net]
        [$inst findITerm X] connect $input
        incr cells
    }
    if {$cells} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
    }
    return $cells
}
# the drive strength that ends a master's name, and the master of the same function at strength 4, if the library has
# one and the master is weaker
proc upsized_twin {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem strength] || $strength >= 4} {
        return NULL
    }
    return [[ord::get_db] findMaster ${stem}4]
}
proc destroy_diodes {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            odb::dbInst_destroy [$iterm getInst]
            incr count
        }
    }
    return $count
}

# 1. buffers whose loads are antenna diodes alone, or that drive nothing, with their diodes
# Found first and removed after, since a removed diode must not be met again in the walk. The tree builder's dummy
# loads have no output net and stay.
# The search runs again after each removal, since a buffer whose only load was a removed one drives nothing in turn: a
# trial of the round on a detailed-route database, where the enables of old buffer chains moved to new chains, left
# such buffers in place, and the detailed router stopped on their unrouted outputs (DRT-0222 on 9 pins, build folder
# tmp/patchdr).
proc remove_dangling {block summary} {
    while {1} {
        set dangling {}
        foreach inst [$block getInsts] {
            if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            if {![llength [lsearch -all -inline -not [lmap iterm [sink_iterms $net] {is_diode $iterm}] 1]]} {
                lappend dangling $inst
            }
        }
        if {![llength $dangling]} {
            return
        }
        foreach inst $dangling {
            set net [[$inst findITerm X] getNet]
            puts $summary "removed [$inst getName] and [destroy_diodes $net] diodes, its only loads"
            [$inst findITerm X] disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
        }
    }
}
remove_dangling $block $summary

# 2. late clock-gate enables: a buffer chain of their own from the logic that drives them
# Each gate enable that misses setup by less than the round's target is traced back through buffers to the first cell
# that is not one; the enables that meet there get one chain to their centre.
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $patch_enable_slack]
set groups [dict create]
foreach path $paths {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "GATE" || \
        ![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq ""} continue
    dict lappend groups [$net getName] $iterm
}
set chained 0
dict for {name loads} $groups {
    set net [$block findNet $name]
    set clusters [split_groups $loads [dbu $patch_enable_group_span]]
    if {[llength $clusters] > $patch_enable_groups} {
        set line "enables: [llength $loads] gate enables fed by $name in [llength $clusters] groups keep their tree"
        puts $line
        puts $summary $line
        continue
    }
    if {[llength $clusters] == 1} {
        set cells [chain_to $net [centre $loads] $loads $enable_master [dbu $patch_enable_span] 1 1]
    } else {
        # the chain stops short of the centre, and its last net feeds an end buffer at the centre of each group
        set cells [chain_to $net [centre $loads] $loads $enable_master [dbu $patch_enable_span] 1 0]
        set trunk [[lindex $loads 0] getNet]
        foreach cluster $clusters {
            set inst [patch_cell $enable_master {*}[centre $cluster]]
            [$inst findITerm A] connect $trunk
            set output [patch_net]
            [$inst findITerm X] connect $output
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $output
            }
            incr cells
        }
    }
    set line "enables: [llength $loads] gate enables fed by $name moved to a chain of $cells buffers, [llength $clusters]\
        end groups"
    puts $line
    puts $summary $line
    incr chained [llength $loads]
}

# 3. data nets over the slew target: loads away from the driver move behind a buffer at their centre, reached by
# repeaters where it lies far off; a net's diodes go, and the antenna rounds below place what its new wires need
# The timer names pins without the database's escapes (rd_data[16] for rd_data\[16\]).
set slew_pins [dict create]
set channel [open $reports/slew_start.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit] && \
        abs($limit - $patch_slew_target) < 1e-6} {
        dict set slew_pins $name 1
    }
}
close $channel
set clock_nets [clock_network $block]
set slew_nets [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
        if {![dict exists $slew_pins $pin]} continue
        if {[dict exists $clock_nets [$net getName]]} {
            puts $summary "slew: [$net getName] is a clock net, left"
            continue
        }
        dict set slew_nets [$net getName] $net
    }
}
puts "[dict size $slew_pins] pins over the slew target on [dict size $slew_nets] data nets"
dict for {name net} $slew_nets {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]]} continue
    set from [[$driver getInst] getLocation]
    set loads [lsearch -all -inline -not [lmap iterm [sink_iterms $net] {expr {[is_diode $iterm] ? "" : $iterm}}] {}]
    set far {}
    foreach iterm $loads {
        if {[distance $from [[$iterm getInst] getLocation]] > [dbu $patch_near]} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    set diodes [destroy_diodes $net]
    # one load: repeaters along its wire; several: a buffer at their centre, repeaters on the way
    set several [expr {[llength $loads] > 1}]
    # a weak driver (not a buffer) of several loads whose far centre lies beyond its reach: its _4 twin, or else a
    # buffer beside it that takes the wire to the far loads
    set first 0
    set resized ""
    set master [[$driver getInst] getMaster]
    if {$several && ![regexp {__(clk)?buf_} [$master getName]] && \
        [distance $from [centre $far]] > [dbu $patch_driver_reach]} {
        set twin [upsized_twin $master]
        if {$twin ne "NULL"} {
            [$driver getInst] swapMaster $twin
            # its pins lie elsewhere in the larger cell, so each of its nets loses its wires, also where the
            # legalisation leaves the cell in place and its nets' pin list does not change
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" && \
                    [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    odb::dbWire_destroy [[$iterm getNet] getWire]
                }
            }
            set resized ", driver [[$driver getInst] getName] resized from [$master getName] to [$twin getName]"
        } else {
            set first 1
        }
    }
    set cells [chain_to $net [centre $far] $far $buffer_master [dbu $patch_repeater_span] $first $several]
    puts $summary "slew: [llength $far] of [llength $loads] loads of $name moved behind $cells buffers, $diodes diodes\
        removed$resized"
}

# 4. clock pins far from their far buffer: a buffer beside each, fed from the far buffer's own input
# the worst setup slack at a register's data inputs, or an error where the timer has none for any of them
proc data_slack {inst} {
    set worst Inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst == Inf} {
        error "no setup slack at the data pins of [$inst getName]"
    }
    return $worst
}
set far_buffers {}
foreach inst [$block getInsts] {
    if {[string match *_far [$inst getName]] && [regexp {__clkbuf_} [[$inst getMaster] getName]]} {
        lappend far_buffers $inst
    }
}
set split 0
foreach inst $far_buffers {
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set from [$inst getLocation]
    set registers {}
    set diodes {}
    foreach iterm [sink_iterms $output] {
        if {[is_diode $iterm]} {
            lappend diodes $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && \
            [distance $from [[$iterm getInst] getLocation]] > [dbu $patch_far_radius]} {
            set slack [data_slack [$iterm getInst]]
            if {$slack < $patch_far_slack} {
                puts $summary [format "clock: %s keeps %s, setup slack %.3f ns at its data pins" \
                    [[$iterm getInst] getName] [$inst getName] $slack]
                continue
            }
            lappend registers $iterm
        }
    }
    # diodes that the antenna rounds put beside a moved register go with its wire
    set gone [dict create]
    foreach iterm $registers {
        set at [[$iterm getInst] getLocation]
        foreach diode $diodes {
            set name [[$diode getInst] getName]
            if {![dict exists $gone $name] && [distance $at [[$diode getInst] getLocation]] <= [dbu $patch_near]} {
                dict set gone $name [$diode getInst]
            }
        }
    }
    dict for {name diode} $gone {
        odb::dbInst_destroy $diode
    }
    foreach iterm $registers {
        set cell [patch_cell $clock_master {*}[[$iterm getInst] getLocation]]
        [$cell findITerm A] connect $input
        set net [patch_net]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
        puts $summary "clock: [[$iterm getInst] getName] moved from [$inst getName] to [$cell getName]"
        incr split
    }
    if {[dict size $gone]} {
        puts $summary "clock: [dict size $gone] diodes beside moved registers of [$inst getName] removed"
    }
}

# 5. port registers out of their window (flow/eco_ports.tcl)
source [file join [file dirname [info script]] eco_ports.tcl]
balance_port_registers $block $summary $eco_port_window 2 patch

# far buffers left with no register
remove_dangling $block $summary

# legal placement, new global routes and their estimate over the start's extraction
set touched [eco_place_and_rewire $block $masters $before]
lassign [rewire_resized $block $masters] resized cleared nets
puts $summary "resized in place: $resized cells; $cleared of their $nets nets lost their wires"
set placed {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend placed $inst
    }
}
puts $summary "[llength $placed] cells placed"
# Routing of the round's nets
# A whole route routes only the nets without wires; its congestion is reported and left to the detailed router. No
# incremental round: closing one on this database took the wires of 498 nets, A0's clock trunk clknet_1_0_0_clk among
# them, in gcells where the new cells took tracks (first try, build folder a0r7d).
# Routing with every other wire held as a special wire (flow/held_wires.tcl) did not converge: 119 spacing and short
# violations against held wires were left after 64 iterations with guides laid before the hold (second try), and 441
# after 13 with guides laid around the held wires (third try). The detailed router therefore works as in the ECO and
# fix rounds, free to move the wires of untouched nets, and in cycles as the fix round's hold session routes
# (flow/eco_route_cycles.tcl), after a global route without layer adjustments as there (route_without_adjustments).
# Room at the fix round's last violations (flow/eco_room.tcl): every signal net with a wire within room_reach um of
# one of them loses its wires, to be routed with the round's nets.
source [file join [file dirname [info script]] eco_room.tcl]
set room_reach 1.0
set boxes [report_boxes $build/reports/eco_fix/drc.rpt]
set room [nets_over $block $boxes $room_reach [clock_network $block]]
puts $summary "room: [llength $boxes] violations left by the fix round; [clear_wires $room] of the [llength $room] nets\
    with a wire within $room_reach um of one lost their wires"
flush $summary
route_without_adjustments $reports $summary
estimate_parasitics -global_routing -spef_file $reports/estimated.ss.spef
read_spef $reports/start.ss.spef
read_spef $reports/estimated.ss.spef
puts $summary [slack_line placed]
report_check_types -max_slew -violators > $reports/slew_placed.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/setup_placed.rpt
route_in_cycles $block $reports/drc.rpt $summary

close $summary
# The antenna rounds run in a session of their own (flow/eco_patch_antennas.tcl): in this one, after its cells were
# removed and placed, repair_antennas crashed in dbInst::getBBox (signal 11, fourth try, build folder a0r7d).
save_stage eco_patch_routed
