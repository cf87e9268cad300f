source [file join [file dirname [info script]] load.tcl]

load_stage place
set block [ord::get_db_block]
read_sdc constraints/func.sdc
# The flow leaves scan free so that shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM clock pins
# The tree builder gives macros a branch of their own, balanced apart from the registers, but a read has only half a
# cycle. The clock pins leave clk here and are hung on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        foreach pin {clk0 clk1} {
            [$inst findITerm $pin] disconnect
        }
    }
}

# SRAM input buffers
# Nets into the macro inputs ran long on met4 up to the pins and broke the antenna ratio after three rounds of diodes.
# A buffer beside each input pin keeps the net at the pin short, and the long wire ends on the buffer's input.
set pin_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set pin_buffers 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [regexp {^clk} $name] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set stem [string map {/ _ [ _ ] _} [$inst getName]_$name]
        set buffer [odb::dbInst_create $block $pin_master ${stem}_pin]
        set pin_net [odb::dbNet_create $block ${stem}_pin_input]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr pin_buffers
    }
}
puts "$pin_buffers SRAM input buffers"

# clock gate clones
# The stall reaches the gate enables late in the cycle, and a gate's clock arrives ahead of its registers' by the
# branch below it, which the enable path loses. Each gate is therefore cloned for every cluster of its registers and
# placed at the cluster's centre, so that it drives them directly over a short wire and the tree builder balances the
# gates' clock pins as its sinks.
proc clock_buffer {inst} {
    return [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]
}

proc branch_sinks {net} {
    set sinks {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_buffer $inst]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

# recursive halving along the longer side, until a cluster is small and short enough
proc split_cluster {members size span} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $size && $width + $height <= $span} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set members [lsort -integer -index $axis $members]
    set half [expr {[llength $members] / 2}]
    return [concat [split_cluster [lrange $members 0 [expr {$half - 1}]] $size $span] \
        [split_cluster [lrange $members $half end] $size $span]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_span [dbu $gate_cluster_span]
set clones 0
set sizes {}
foreach gate $gates {
    set output_net [[$gate findITerm GCLK] getNet]
    lassign [branch_sinks $output_net] sinks buffers
    foreach buffer $buffers {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $buffer
    }
    set members {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend members [list $x $y $sink]
    }
    if {![llength $members]} continue
    set clusters [split_cluster $members $gate_cluster_size $gate_span]

    set stem [string map {\\ "" / _ . _ [ _ ] _ $ _} [$gate getName]]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set clone $gate
            set net $output_net
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] ${stem}_clone_$index]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${stem}_clone_${index}_clock]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            incr clones
        }
        set x 0
        set y 0
        foreach member $cluster {
            incr x [lindex $member 0]
            incr y [lindex $member 1]
            if {$index > 0} {
                [lindex $member 2] disconnect
                [lindex $member 2] connect $net
            }
        }
        $clone setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
        $clone setPlacementStatus PLACED
        lappend sizes [llength $cluster]
        incr index
    }
}
detailed_placement
puts "[llength $gates] clock gates, $clones clones, [llength $sizes] clusters, largest [tcl::mathfunc::max {*}$sizes]"

# clock trees
# Trees are built on the root nets only. Each clone drives its cluster directly, and a tree below it would put
# the gate's clock a buffer level ahead of its registers.
repair_clock_inverters
clock_tree_synthesis -clk_nets {clk lite_clk} -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match */u_macro/* [get_full_name $pin]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# tree nets, each with its driver, the net above it and whether a clock gate lies between it and its root
proc trace_tree {root} {
    set block [ord::get_db_block]
    set tree [dict create $root {"" "" 0}]
    set pending [list $root]
    while {[llength $pending]} {
        set name [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set gated [lindex [dict get $tree $name] 2]
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?buf_} $master]} {
                set below $gated
            } elseif {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set below 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set net [[$output getNet] getName]
                    dict set tree $net [list [$inst getName]/[[$output getMTerm] getName] $name $below]
                    lappend pending $net
                }
            }
        }
    }
    return $tree
}

proc driver_arrival {tree net_name} {
    set driver [lindex [dict get $tree $net_name] 0]
    if {$driver eq ""} { return 0.0 }
    return [get_property [get_pins $driver] arrival_max_rise]
}

proc distance {net_name x y} {
    set best Inf
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        lassign [$iterm getAvgXY] found mx my
        if {!$found} continue
        set best [expr {min($best, abs($mx - $x) + abs($my - $y))}]
    }
    return $best
}

proc driver_location {tree net_name} {
    set block [ord::get_db_block]
    set driver [lindex [dict get $tree $net_name] 0]
    if {$driver eq ""} {
        set box [[$block findBTerm $net_name] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    set box [[$block findInst [file dirname $driver]] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# A new buffer drives each SRAM clock pin from the nearest ungated net of the register tree whose driver switches at
# least the buffer's delay and a guard band before the macro's earliest capture register. The buffer is placed by the
# tree net's driver, so the long wire to the macro hangs on the new buffer, not on the tree, and a second buffer beside
# the pin gives the pin a sharp edge.
set tree [trace_tree clk]
set ungated [dict filter $tree script {name entry} {expr {![lindex $entry 2]}}]
puts "[dict size $tree] nets in the clk tree, [dict size $ungated] of them ungated"
set drive_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set pin_clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set drive_delay 0.5
set hung {}
foreach inst $macros {
    set earliest Inf
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $inst || ![[[$load getInst] getMaster] isSequential]} continue
            set arrival [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
            set earliest [expr {min($earliest, $arrival)}]
        }
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set chosen ""
        set nearest Inf
        foreach net_name [dict keys $ungated] {
            if {[driver_arrival $tree $net_name] > $earliest - $sram_clock_guard - $drive_delay} continue
            set gap [distance $net_name $x $y]
            if {$gap < $nearest} {
                set nearest $gap
                set chosen $net_name
            }
        }
        set name [$inst getName]_${pin}_drive
        regsub -all {/} $name {_} name
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $drive_master $name]
        [$buffer findITerm A] connect [$block findNet $chosen]
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[driver_location $tree $chosen]
        $buffer setPlacementStatus PLACED
        set pin_buffer [odb::dbInst_create $block $pin_clock_master ${name}_pin]
        set pin_net [odb::dbNet_create $block ${name}_pin_clock]
        $pin_net setSigType CLOCK
        [$pin_buffer findITerm A] connect $net
        [$pin_buffer findITerm X] connect $pin_net
        $iterm connect $pin_net
        $pin_buffer setLocation $x $y
        $pin_buffer setPlacementStatus PLACED
        # A long wire between the two gets repeaters on the straight line, one every sram_clock_repeat um.
        lassign [driver_location $tree $chosen] dx dy
        set repeaters [expr {int(ceil(double($nearest) / [dbu $sram_clock_repeat])) - 1}]
        for {set k 1} {$k <= $repeaters} {incr k} {
            set repeater [odb::dbInst_create $block $drive_master ${name}_repeat_$k]
            set repeat_net [odb::dbNet_create $block ${name}_repeat_${k}_clock]
            $repeat_net setSigType CLOCK
            [$pin_buffer findITerm A] disconnect
            [$repeater findITerm A] connect [expr {$k == 1 ? $net : [$block findNet ${name}_repeat_[expr {$k - 1}]_clock]}]
            [$repeater findITerm X] connect $repeat_net
            [$pin_buffer findITerm A] connect $repeat_net
            set f [expr {double($k) / ($repeaters + 1)}]
            $repeater setLocation [expr {int($dx + $f * ($x - $dx))}] [expr {int($dy + $f * ($y - $dy))}]
            $repeater setPlacementStatus PLACED
        }
        lappend hung [list $inst $pin $earliest $buffer]
        puts [format "%s/%s driven from %s, %.0f um away through %d repeaters, capture registers from %.3f ns" \
            [$inst getName] $pin $chosen [um $nearest] $repeaters $earliest]
    }
}

# A buffer that still makes its pin late takes its input one level up the tree.
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set late 0
    foreach entry $hung {
        lassign $entry inst pin earliest buffer
        set input [$buffer findITerm A]
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        puts [format "%s/%s at %.3f ns from %s, earliest capture register at %.3f ns" \
            [$inst getName] $pin $arrival [[$input getNet] getName] $earliest]
        if {$arrival <= $earliest} continue
        set above [lindex [dict get $tree [[$input getNet] getName]] 1]
        if {$above eq ""} {
            error "[$inst getName]/$pin is clocked after its capture registers even at the root"
        }
        $input disconnect
        $input connect [$block findNet $above]
        $buffer setLocation {*}[driver_location $tree $above]
        incr late
    }
    if {!$late} break
}
if {$late} {
    error "SRAM clock pins still late after $round rounds"
}

# clk port buffer
# The clk port sits on the south edge, and the tree builder leaves the wire from it to the root buffers unbuffered:
# over 2 mm, with a slew of 1.08 ns at the port at ss in a0-route-5's global route. A buffer beside the port takes that
# wire, ahead of the lite_clk root delay, which is matched to clk's mean arrival. It delays every clk sink alike, where
# the resizer's repair_clock_nets also buffered long wires inside the tree and put 246 port registers outside the window.
set port_net [$block findNet clk]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_port_buffer]
set root_net [odb::dbNet_create $block clk_port_clock]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $root_net
set port_box [[$block findBTerm clk] getBBox]
$port_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + [dbu 10.0]}]
$port_buffer setPlacementStatus PLACED
estimate_parasitics -placement

# lite_clk root delay
# The lite_clk tree is much shallower than the clk tree, and every crossing between the two would take the difference
# as skew. A chain of buffers at its root brings its mean register arrival up to that of clk.
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set port_box [[$block findBTerm lite_clk] getBBox]
set root [$block findNet lite_clk]
set stages 0
while {[set gap [expr {[mean_arrival clk] - [mean_arrival lite_clk]}]] > 0.2} {
    set net [odb::dbNet_create $block lite_clk_delay_${stages}_clock]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $delay_master lite_clk_delay_$stages]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + [dbu 20.0] + $stages * [dbu 2.72]}]
    $buffer setPlacementStatus PLACED
    incr stages
    estimate_parasitics -placement
    puts [format "lite_clk root: %d buffers, %.3f ns short of clk before the last" $stages $gap]
}

# port registers
# Sign-off holds the registers on port paths to within 0.5 ns of their clock's mean arrival.
proc port_clock_pins {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
            lappend ports $port
        }
    }
    set points [get_fanout -from $ports -endpoints_only -flat]
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    lappend points {*}[get_fanin -to $outputs -startpoints_only -flat]
    set pins {}
    foreach point $points {
        set name [get_full_name $point]
        if {![regexp {^(.*)/[^/]+$} $name -> inst]} continue
        set clock_pin [get_pins -quiet $inst/CLK]
        if {$clock_pin ne ""} {
            lappend pins [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $pins]
}

proc port_gaps {pins} {
    set means [dict create clk [mean_arrival clk] lite_clk [mean_arrival lite_clk]]
    set gaps {}
    foreach name $pins {
        set pin [get_pins $name]
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        dict set gaps $name [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
    }
    return $gaps
}

# A port register moves with the clock gate that drives it, which holds at most a cluster of registers. A late one's
# gate takes its clock pin one level up the tree, an early one's gets a clock buffer in front of its clock pin. A
# register is never moved on its own, since the upper nets are long and its pin would slow every other sink's edge.
# earliest register clock pin behind a net, through buffers
proc branch_earliest {net} {
    set earliest Inf
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
            }
        }
    }
    return $earliest
}

set trees [dict merge [trace_tree clk] [trace_tree lite_clk]]
set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set port_pins {}
foreach name [port_clock_pins] {
    if {![string match *sdlclkp* [[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] getName]]} {
        lappend port_pins $name
    }
}
for {set round 0} {$round < 2} {incr round} {
    set moved 0
    set acted {}
    dict for {name gap} [port_gaps $port_pins] {
        if {abs($gap) <= $port_clock_window} continue
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set gate ""
        set walk [[$iterm getNet] getName]
        while {[dict exists $trees $walk]} {
            lassign [dict get $trees $walk] driver above
            if {$driver eq ""} break
            set driver_inst [$block findInst [file dirname $driver]]
            if {$driver_inst eq "NULL"} break
            if {[string match *sdlclkp* [[$driver_inst getMaster] getName]]} {
                set gate $driver_inst
                break
            }
            set walk $above
        }
        set input CLK
        set output GCLK
        if {$gate eq ""} {
            # ungated registers move with the leaf buffer that drives them
            set net_name [[$iterm getNet] getName]
            if {![dict exists $trees $net_name]} continue
            set driver [lindex [dict get $trees $net_name] 0]
            if {$driver eq ""} continue
            set gate [$block findInst [file dirname $driver]]
            if {$gate eq "NULL" || ![clock_buffer $gate]} continue
            set input A
            set output X
        }
        if {[dict exists $acted [$gate getName]]} continue
        set gate_clock [$gate findITerm $input]
        set gate_net [$gate_clock getNet]
        if {$gap > 0} {
            if {![dict exists $trees [$gate_net getName]]} continue
            lassign [dict get $trees [$gate_net getName]] above_driver above
            if {$above eq ""} continue
            set above_inst [$block findInst [file dirname $above_driver]]
            if {$above_inst eq "NULL" || ![clock_buffer $above_inst]} continue
            set step [expr {[get_property [get_pins [$gate getName]/$input] arrival_max_rise] - \
                [get_property [get_pins [$above_inst getName]/A] arrival_max_rise]}]
            set earliest [branch_earliest [[$gate findITerm $output] getNet]]
            set mean [expr {[get_property [get_pins $name] arrival_max_rise] - $gap}]
            if {$earliest - $step - $mean < -$port_clock_window} continue
            $gate_clock disconnect
            $gate_clock connect [$block findNet $above]
        } else {
            set stem [string map {\\ "" / _ . _ [ _ ] _ $ _} [$gate getName]]_port_$round
            set buffer [odb::dbInst_create $block $pad_master $stem]
            set delayed [odb::dbNet_create $block ${stem}_clock]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $gate_net
            [$buffer findITerm X] connect $delayed
            $gate_clock disconnect
            $gate_clock connect $delayed
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
        }
        dict set acted [$gate getName] 1
        incr moved
    }
    estimate_parasitics -placement
    puts "port registers, round $round: $moved clock gates and leaf buffers moved"
    if {!$moved} break
}
set outside 0
dict for {name gap} [port_gaps $port_pins] {
    if {abs($gap) > $port_clock_window} {
        incr outside
        puts [format "port register %s at %+.3f ns from its clock's mean" $name $gap]
    }
}
puts "[llength $port_pins] registers on port paths, $outside of them more than $port_clock_window ns from the mean"

# constraints against the built tree
# Port budgets count from the registers' mean clock arrival only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# electrical repair
# Clock gate clones sit at their registers, away from the logic that drives their enables. The scan enables are
# repaired too, with case analysis off, since the clones hang on the scan-enable leaf net of the gate they copy.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair in the functional mode
# With test_mode and scan_en free, the reset bypass and the scan enable reach the clock gates at full speed, paths
# that exist in neither mode, so setup is repaired with both held as in sign-off.
repair_timing -setup -repair_tns 100

# hold repair at ss with scan free, so that shift paths are covered; ff follows in a session of its own
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin

# legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
puts "[clean_names $block] names cleaned"
save_stage cts

# clocks
set reports $build/reports/cts
file mkdir $reports
report_cts -out_file $reports/cts.rpt
set clocks $reports/clocks.rpt
report_clock_latency -digits 3 > $clocks
report_clock_skew -setup -digits 3 >> $clocks
report_clock_skew -hold -digits 3 >> $clocks
foreach entry $hung {
    lassign $entry inst pin
    report_checks -path_delay max -from [get_pins [$inst getName]/$pin] -format full_clock_expanded -digits 3 >> $clocks
}

# slack with scan free and in the functional mode
set summary [open $reports/slack.txt w]
foreach mode {free func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    puts $summary [format "%s ss: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $mode \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
close $summary
set timing $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
