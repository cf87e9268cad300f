source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set reports $build/reports/$stage
set excerpts [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "runs/a0_$stage"}]
file mkdir $reports $excerpts

load_stage $stage
set block [ord::get_db_block]
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# timing at the slow corner, functional mode
proc pins_of {masters pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found [get_pins [$inst getName]/$pin]
        }
    }
    return $found
}
set gates [pins_of {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4} GATE]
set read_data {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend read_data {*}[get_pins [$inst getName]/dout1*]
    }
}

set timing $reports/timing.rpt
report_tns -digits 3 > $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
if {[llength $gates]} {
    report_checks -path_delay max -to $gates -fields {slew cap fanout} -digits 3 >> $timing
}
if {[llength $read_data]} {
    report_checks -path_delay max -from $read_data -fields {slew cap fanout} -digits 3 >> $timing
}

# cells, area and the worst paths in a short excerpt
set counts [dict create cells 0 flops 0 gates 0 buffers 0 taps 0]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        dict set area taps [expr {[dict get $area taps] + $size}]
    } else {
        dict incr counts cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match *sdlclkp* [$master getName]]} {
            dict incr counts gates
        } elseif {[$master isSequential]} {
            dict incr counts flops
        } elseif {[regexp {__(buf|clkbuf)_} [$master getName]]} {
            dict incr counts buffers
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $excerpts/summary.txt w]
puts $summary [format "cells %d (flip-flops %d, clock gates %d, buffers %d), taps %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] [dict get $counts taps]]
puts $summary [format "cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
    [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_area \
    [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns (ss, ideal clocks, placement parasitics)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
set worst $excerpts/worst_paths.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $worst
report_checks -path_delay max -digits 3 >> $worst
if {[llength $gates]} {
    report_checks -path_delay max -to $gates -format end -digits 3 >> $worst
}
if {[llength $read_data]} {
    report_checks -path_delay max -from $read_data -format end -digits 3 >> $worst
}

# congestion from a global route on met1 to met4
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/global_route.log -quiet \
    "global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt -verbose"
set route [open $reports/global_route.log]
set usage {}
set keep 0
foreach line [split [read $route] \n] {
    if {[string match "*Final congestion report*" $line]} { set keep 1 }
    if {$keep} { lappend usage $line }
    if {$keep && [string match "Total*" [string trim $line]]} { set keep 0 }
}
close $route
set congestion [open $excerpts/congestion.txt w]
puts $congestion [join $usage \n]
close $congestion

# layout picture
set boxes [open $reports/layout.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set kind [expr {[$master isBlock] ? "macro" : [$master isSequential] ? "flop" : "cell"}]
    set box [$inst getBBox]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    puts $boxes "pin [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 4000}] [expr {[$box xMax] + 4000}] [expr {[$box yMax] + 4000}]"
}
close $boxes
exec /opt/eda/bin/python3 [file join [file dirname [info script]] layout_image.py] $reports/layout.boxes $excerpts/layout.png
