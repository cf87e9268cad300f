source [file join [file dirname [info script]] load.tcl]

# both corners
# load_stage reads the slow corner alone, and corners must be defined ahead of any Liberty, so the reader is replaced
# for this stage. The SRAMs have a typical view only, which serves at both corners.
set fast_lib sky130_fd_sc_hd__ff_n40C_1v95.lib
proc read_libraries {} {
    global cell_libs slow_lib fast_lib views sram_512 sram_256
    define_corners ss ff
    foreach corner {ss ff} lib [list $slow_lib $fast_lib] {
        read_liberty -corner $corner $cell_libs/$lib
        read_liberty -corner $corner $views/${sram_512}_TT_1p8V_25C.lib
        read_liberty -corner $corner $views/${sram_256}_TT_1p8V_25C.lib
    }
}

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

# clock trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

# ungated nets of the clk tree, each with its driver and the net above
set tree [dict create clk {"" ""}]
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set tree [[$output getNet] getName] \
                    [list [$inst getName]/[[$output getMTerm] getName] [$net getName]]
                lappend pending [$output getNet]
            }
        }
    }
}
puts "[dict size $tree] ungated nets in the clk tree"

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

# Each pin takes the nearest tree net whose driver switches at least a guard band before the earliest capture
# register, since the wire to the pin adds to that net's own delay.
set guard 0.1
sta::worst_slack_cmd max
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
        foreach net_name [dict keys $tree] {
            if {[driver_arrival $tree $net_name] > $earliest - $guard} continue
            set gap [distance $net_name $x $y]
            if {$gap < $nearest} {
                set nearest $gap
                set chosen $net_name
            }
        }
        $iterm connect [$block findNet $chosen]
        lappend hung [list $inst $pin $earliest]
        puts [format "%s/%s on %s, %.0f um away, capture registers from %.3f ns" \
            [$inst getName] $pin $chosen [um $nearest] $earliest]
    }
}

# A pin whose wire still makes it late moves one level up the tree.
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set late 0
    foreach entry $hung {
        lassign $entry inst pin earliest
        set iterm [$inst findITerm $pin]
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        puts [format "%s/%s at %.3f ns on %s, earliest capture register at %.3f ns" \
            [$inst getName] $pin $arrival [[$iterm getNet] getName] $earliest]
        if {$arrival <= $earliest} continue
        set above [lindex [dict get $tree [[$iterm getNet] getName]] 1]
        if {$above eq ""} {
            error "[$inst getName]/$pin is clocked after its capture registers even at the root"
        }
        $iterm disconnect
        $iterm connect [$block findNet $above]
        incr late
    }
    if {!$late} break
}
if {$late} {
    error "SRAM clock pins still late after $round rounds"
}

# lite_clk root delay
# The lite_clk tree is much shallower than the clk tree, and every crossing between the two would take the difference
# as skew. A chain of buffers at its root brings its mean register arrival up to that of clk.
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

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set port_box [[$block findBTerm lite_clk] getBBox]
set root [$block findNet lite_clk]
set stages 0
while {[set gap [expr {[mean_arrival clk] - [mean_arrival lite_clk]}]] > 0.2} {
    set net [odb::dbNet_create $block lite_clk_delay_$stages]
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

# constraints against the built tree
# Port budgets count from the registers' mean clock arrival only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# electrical repair
# The tree builder moves each clock gate to its registers, some hundreds of um from the logic that drives its enable.
repair_design

# setup repair in the functional mode
# With test_mode and scan_en free, the reset bypass and the scan enable reach the clock gates at full speed, paths
# that exist in neither mode, so setup is repaired with both held as in sign-off.
repair_timing -setup -repair_tns 100 -verbose

# hold repair with scan free, so that shift paths are covered
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -verbose

# legal placement
# Hold is repaired once more on the legal placement, where the first round's buffers have moved.
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage cts

# clocks
set reports $build/reports/cts
file mkdir $reports
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
set clocks $reports/clocks.rpt
report_clock_latency -digits 3 > $clocks
foreach corner {ss ff} {
    report_clock_skew -setup -corner $corner -digits 3 >> $clocks
    report_clock_skew -hold -corner $corner -digits 3 >> $clocks
}
foreach entry $hung {
    lassign $entry inst pin
    report_checks -path_delay max -corner ss -from [get_pins [$inst getName]/$pin] -format full_clock_expanded \
        -digits 3 >> $clocks
    report_checks -path_delay min -corner ff -from [get_pins [$inst getName]/$pin] -format full_clock_expanded \
        -digits 3 >> $clocks
}

# slack with scan free and in the functional mode
set summary [open $reports/slack.txt w]
foreach mode {free func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    foreach corner {ss ff} {
        puts $summary [format "%s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $mode $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
close $summary

set gates {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates [get_pins [$inst getName]/GATE]
    }
}
set timing $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $timing
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_checks -path_delay max -corner ss -to $gates -format full_clock_expanded -digits 3 >> $timing
report_checks -path_delay max -corner ss -to $gates -group_path_count 20 -format end -digits 3 >> $timing
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 3 >> $timing
report_checks -path_delay min -corner ss -group_path_count 5 -format end -digits 3 >> $timing
