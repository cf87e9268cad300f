source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_route_cycles.tcl]

# fix round on the ECO round's routed database, first session: clock pins, setup, slew and hold at ss
# Sign-off on a0-route-7 after the ECO round still missed setup by 0.760 ns, on 275 endpoints of which 264 are the
# enables of clock gates: the gate takes its clock one level above its registers, so an enable that comes through the
# tag unit's long row-select logic meets a capture edge about 1.2 ns before the registers that launched it. This session
# repairs them by timing repair; its useful skew for such gates (below) is off since a0-make-2.
# It also mends what the ECO round left: a leaf buffer that drives nothing, a buffer that the round sized for an
# unrouted net, clock pins over the slew target at tt, and hold at ss. flow/eco_fix_hold.tcl then repairs hold at ff and
# routes.
if {$eco_round ne "eco_fix"} {
    error "the fix round runs with ECO_ROUND=eco_fix"
}
load_stage $eco_start
source [file join [file dirname [info script]] eco_session.tcl]
set reports $eco_reports
puts "[clean_names $block] names cleaned"

# The edits up to the repair below are made on the extraction of flow/eco_clocks.tcl alone: a delay cell's new net,
# beside its gate, is timed without wires.
read_spef $reports/route.ss.spef

set summary [open $reports/slack.txt w]
puts $summary "ss, extracted with the kit's max rules:"
puts $summary [slack_line routed]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_routed.rpt
lassign [eco_snapshot $block] masters before
remove_fillers
# No incremental global route in this session: in a0-make-2's third try, the setup repair below stopped with GRT-0703
# (no segment at a pin position) when the incremental router merged the routes of the two nets of a buffer that the
# repair removed; without it the repair ran to the end. The nets that this session makes or changes lose their wires
# (eco_place_and_rewire) and get guides from one global route at the end, which routes only nets without wires.

# buffers that drive nothing
# The ECO round moves a clock gate up the tree when its registers are late; a leaf buffer that drove only that gate is
# left without a load, and its net without wires or parasitics.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    # the tree builder's dummy loads have no output net, by design
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    puts "removed [$inst getName], which drives nothing"
    $output disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
}
puts $summary "buffers that drive nothing, removed: $removed"

# clock pins over the slew target at tt, from flow/eco_clocks.tcl's list: each driver takes the next larger size of
# its own kind, up to the largest
set upsized 0
set listed [open $reports/clock_slew_tt.txt]
set drivers {}
while {[gets $listed line] >= 0} {
    lassign $line pin driver slew
    regexp {^(.*)/[^/]+$} $driver -> inst
    if {$inst ni $drivers} {
        lappend drivers $inst
    }
}
close $listed
set clock_sizes {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
foreach inst $drivers {
    set master [get_property [get_cells $inst] ref_name]
    set at [lsearch $clock_sizes $master]
    set next [lindex $clock_sizes [expr {$at + 1}]]
    if {$at < 0 || [regsub {_\d+$} $next {}] ne [regsub {_\d+$} $master {}]} {
        puts "clock driver $inst ($master) has no larger size of its kind"
        continue
    }
    replace_cell $inst $next
    puts "clock driver $inst: $master to $next"
    incr upsized
}
puts $summary "clock drivers over $clock_slew_target ns at tt, upsized: $upsized of [llength $drivers]"

# useful skew on clock-gate enables
# Off since a0-make-2 (eco_fix_skew_passes 0). On that run's ECO result the three passes delayed 455 gates but left the
# worst setup at -1.234 ns, and the repair after them reached +0.045 ns against +0.043 ns without them (a scratch run of
# this session), while they made 647 nets new or changed against 78 and 85 congested gcells in the closing global route
# against 29, most in the tag unit's east part. With them the round's routing there ended at 450 violations and its
# routed setup at -1.208 ns (runs/a0-make-2.rst, seventh try). The procedures stay for a start with routing room.
set eco_fix_skew_passes 0
# A gate whose enable misses setup, or whose registers' inputs miss it, gets a delay cell in front of its clock pin,
# which moves the gate's capture edge and its registers' clock later by the same amount. It is done only where every
# path out of those registers keeps eco_skew_keep ns of setup slack after the delay, every path into them and into the
# enable keeps as much hold slack at ss (flow/eco_fix_hold.tcl repairs hold at ff), no register of a port path is among
# them, and no register moves past eco_skew_spread ns after its clock's mean. The delay cell is the shortest of
# eco_skew_cells that reaches eco_skew_target ns of slack, or the longest that keeps the others.
proc gate_registers {gate} {
    return [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"]
}
proc min_slack {pins property} {
    set worst Inf
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
# setup room that a gate's registers leave, and -Inf where one of them is on a port path
proc setup_room {gate ports mean} {
    set outputs {}
    set latest -Inf
    foreach clock_pin [gate_registers $gate] {
        if {[get_full_name $clock_pin] in $ports} {
            return -Inf
        }
        lappend outputs {*}[get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==output"]
        set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
    }
    global eco_skew_keep eco_skew_spread
    return [expr {min([min_slack $outputs slack_max] - $eco_skew_keep, $mean + $eco_skew_spread - $latest)}]
}
# hold room on the paths into a gate's registers and into its enable
proc hold_room {gate} {
    set inputs [list [get_pins $gate/GATE]]
    foreach clock_pin [gate_registers $gate] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] ni {CLK GATE}} {
                lappend inputs $pin
            }
        }
    }
    global eco_skew_keep
    return [expr {[min_slack $inputs slack_min] - $eco_skew_keep}]
}
set port_pins [port_clock_pins]
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match *sdlclkp* [get_property $cell ref_name]]} {
        lappend gates [get_full_name $cell]
    }
}
# Setup is read in the functional mode, and hold with scan free, so that the scan data pins count.
set delayed 0
for {set pass 0} {$pass < $eco_fix_skew_passes} {incr pass} {
    # gates whose enable misses, and gates of registers whose inputs miss
    set late [dict create]
    foreach gate $gates {
        set slack [get_property [get_pins $gate/GATE] slack_max]
        if {$slack ne "" && $slack < $eco_skew_target} {
            dict set late $gate $slack
        }
    }
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack >= $eco_skew_target} continue
        set cell [get_cells -of_objects $pin]
        set clock_net [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/CLK]]
        if {$clock_net eq ""} continue
        set driver [get_pins -of_objects $clock_net -filter "direction==output"]
        if {[llength $driver] != 1 || [get_property $driver lib_pin_name] ne "GCLK"} continue
        set gate [get_full_name [get_cells -of_objects $driver]]
        set gate_slack [get_property [get_pins $gate/GATE] slack_max]
        dict set late $gate [expr {min($slack, $gate_slack ne "" ? $gate_slack : Inf)}]
    }
    set mean [mean_clock_arrival clk]
    set rooms [dict create]
    dict for {gate slack} $late {
        if {[llength [get_pins -quiet $gate/CLK]] == 1} {
            dict set rooms $gate [setup_room $gate $port_pins $mean]
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    dict for {gate room} $rooms {
        if {$room >= $eco_skew_step} {
            dict set rooms $gate [expr {min($room, [hold_room $gate])}]
        }
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set acted 0
    foreach {gate slack} [lsort -stride 2 -index 1 -real [dict get $late]] {
        if {![dict exists $rooms $gate]} continue
        set room [dict get $rooms $gate]
        if {$room < $eco_skew_step} continue
        set clock_pin [get_pins $gate/CLK]
        set arrival_before [get_property $clock_pin arrival_max_rise]
        set db_pin [sta::sta_to_db_pin $clock_pin]
        set source [$db_pin getNet]
        set stem [string map {/ _ . _ [ _ ] _ $ _} $gate]_skew_$pass
        set db_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $eco_skew_cells 0]] $stem]
        set delayed_net [odb::dbNet_create $block ${stem}_clock]
        $delayed_net setSigType CLOCK
        $db_pin disconnect
        $db_pin connect $delayed_net
        [$db_buffer findITerm A] connect $source
        [$db_buffer findITerm X] connect $delayed_net
        $db_buffer setLocation {*}[[$db_pin getInst] getLocation]
        $db_buffer setPlacementStatus PLACED
        set buffer $stem
        set chosen ""
        foreach master $eco_skew_cells {
            replace_cell $buffer $master
            set delay [expr {[get_property $clock_pin arrival_max_rise] - $arrival_before}]
            if {$delay > $room} break
            set chosen $master
            if {$delay >= $eco_skew_target - $slack} break
        }
        if {$chosen eq ""} {
            # even the shortest delay takes more than the room: the delay cell goes again
            $db_pin disconnect
            odb::dbInst_destroy $db_buffer
            odb::dbNet_destroy $delayed_net
            $db_pin connect $source
            continue
        }
        replace_cell $buffer $chosen
        puts [format "skew %s: enable %.3f ns, room %.3f ns, %s adds %.3f ns" $gate $slack $room $chosen \
            [expr {[get_property $clock_pin arrival_max_rise] - $arrival_before}]]
        incr acted
    }
    puts $summary [format "useful skew, pass %d: %d of %d late gates delayed; setup %.3f ns" $pass $acted \
        [dict size $late] [worst_slack -max]]
    incr delayed $acted
    if {!$acted} break
}

# The repair estimates every net from placement, and the extraction then replaces the estimate on every net that it
# holds, so that only the nets that this round made or changed are estimated.
estimate_parasitics -placement
read_spef $reports/route.ss.spef
puts $summary [slack_line skewed]

# Slew is repaired with scan free, as at global route, and setup in the functional mode; hold at ss with scan free.
eco_repair_at_ss
puts $summary [slack_line repaired]
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_repaired.rpt

# clock nets over the upper-layer slew target, as in flow/eco.tcl
set upper [upper_clock_nets $block]
set names [split_upper_nets $block [dict keys $upper] $eco_round]
write_upper_nets $reports/upper_nets.txt $names
puts $summary "upper layers: [dict size $upper] clock nets over $upper_slew_target ns at ss\
    ([join [lmap {name slew} $upper {format "%s %.3f" $name $slew}] {, }]), [llength $names] nets to route on them"

eco_place_and_rewire $block $masters $before
lassign [rewire_resized $block $masters] resized cleared nets
puts $summary "resized in place: $resized cells; $cleared of their $nets nets lost their wires"
global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion
close $summary
save_stage eco_fix_repair
