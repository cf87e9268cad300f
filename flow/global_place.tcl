source [file join [file dirname [info script]] load.tcl]

load_stage pdn
set block [ord::get_db_block]
read_sdc constraints/func.sdc
# The flow leaves scan free so that shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tag array's 32-way reads and its shift chain need more wire than an average cell, and run a0-route-3
# overflowed there in global routing, so the tag unit's cells are padded.
set_placement_padding -instances [get_cells u_tags/*] -left 1 -right 1

# read data capture
# Each SRAM's read data may drive only 27.6 fF, so its capture register is held beside the pin through global
# placement and only legalized after it.
set captured {}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_out [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set spots {}
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $inst || ![[[$load getInst] getMaster] isSequential]} continue
            set pin [$iterm getBBox]
            if {[$pin yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
                set row [expr {int(ceil(double([$macro yMax] + $keep_out - [$core yMin]) / $row_height))}]
                set outward 1
            } else {
                set row [expr {int(floor(double([$macro yMin] - $keep_out - [$core yMin]) / $row_height)) - 1}]
                set outward -1
            }
            lappend spots [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $row $outward [$load getInst]]
        }
    }
    # Successive bits take successive rows outward, because the read pins stand closer than a register is wide.
    set next_free [lrepeat $capture_rows 0]
    set bit 0
    foreach spot [lsort -integer -index 0 $spots] {
        lassign $spot x row outward flop
        set lane [expr {[incr bit] % $capture_rows}]
        incr row [expr {$outward * $lane}]
        set width [[$flop getMaster] getWidth]
        set x [expr {max($x - $width / 2, [lindex $next_free $lane])}]
        set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / $site_width)) * $site_width}]
        $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
        $flop setPlacementStatus FIRM
        lset next_free $lane [expr {$x + $width + $site_width}]
        lappend captured $flop
    }
}
puts "[llength $captured] read data registers held beside their macros"

# global placement
remove_buffers
global_placement -density $place_density -timing_driven

# scan chains
# Chains run out from the south test pins and back, each through one sector of the core, with the lite_clk domain
# alone on the last chain.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[[$driver getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set origin_x 0.0
set scan_pins [concat [get_ports scan_in*] [get_ports scan_out*]]
foreach port $scan_pins {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set origin_x [expr {$origin_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0 / [llength $scan_pins]}]
}

set domains [dict create clk {} lite_clk {}]
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
        lappend unscanned [$inst getName]
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        error "[$inst getName] is clocked from '$source'"
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend domains $source [list [$inst getName] [expr {atan2($y, $x - $origin_x)}] [expr {hypot($y, $x - $origin_x)}]]
}
if {[llength $unscanned]} {
    error "flip-flops without a scan twin: [lrange $unscanned 0 9]"
}

# out through one half of the sector and back through the other, in bands swept alternately
proc chain_order {flops} {
    global chain_band
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach leg [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {increasing decreasing} {
        set bands [dict create]
        foreach flop $leg {
            dict lappend bands [expr {int([lindex $flop 2] / $chain_band)}] $flop
        }
        set sweep increasing
        foreach band [lsort -integer -$direction [dict keys $bands]] {
            foreach flop [lsort -real -$sweep -index 1 [dict get $bands $band]] {
                lappend order [lindex $flop 0]
            }
            set sweep [expr {$sweep eq "increasing" ? "decreasing" : "increasing"}]
        }
    }
    return $order
}

# The flip-flops nearest the test pins are shared out first, so that every chain starts and ends near them.
set core_flops [lsort -real -index 2 [dict get $domains clk]]
set ends [expr {2 * $chain_end_count * $core_chains}]
set near [lsort -real -index 1 [lrange $core_flops 0 [expr {$ends - 1}]]]
set far [lsort -real -index 1 [lrange $core_flops $ends end]]
set count [llength $far]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set own [lrange $near [expr {2 * $chain * $chain_end_count}] [expr {2 * ($chain + 1) * $chain_end_count - 1}]]
    set head {}
    foreach flop [lsort -real -index 2 [lrange $own 0 [expr {$chain_end_count - 1}]]] {
        lappend head [lindex $flop 0]
    }
    set tail {}
    foreach flop [lsort -real -decreasing -index 2 [lrange $own $chain_end_count end]] {
        lappend tail [lindex $flop 0]
    }
    set body [chain_order [lrange $far [expr {$chain * $count / $core_chains}] \
        [expr {($chain + 1) * $count / $core_chains - 1}]]]
    lappend chains [concat $head $body $tail]
}
lappend chains [chain_order [dict get $domains lite_clk]]

set scan_enable [[$block findBTerm scan_en] getNet]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]

    # no chain ends on the first stage of a synchronizer
    set tail_input [[[$block findInst [lindex $chain end]] findITerm D] getNet]
    if {$tail_input ne "NULL" && [llength [$tail_input getBTerms]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    set link 0
    foreach name $chain {
        set flop [$block findInst $name]
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block scan_link_${index}_[incr link]]
        }
        set previous [$q getNet]
    }
    set out [$block findBTerm scan_out\[$index\]]
    $out disconnect
    $out connect $previous
    puts "chain $index: [llength $chain] flip-flops, [lindex $chain 0] to [lindex $chain end]"
}
eliminate_dead_logic

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
global_connect
save_stage global
