set odb $::env(CHECK_ODB)
set settings $::env(CHECK_SETTINGS)
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

# targets of the floorplan of A0 and of the scan plan
set target_utilization 48.0
set utilization_tolerance 0.3
set target_aspect 1.5
set target_strip 40.0
set target_pair_gap 40.0
set channel_range {150.0 170.0}
set min_keep_out 2.0
set signal_layers {met1 met2 met3 met4}
set supply_layer met5
set core_chains 7
set chain_balance 0.05
set chain_end_distance 600.0
set capture_distance 120.0
set macro_plan {
    u_mesh0    {south R0}
    u_mesh1    {south MY}
    u_state0   {south R0}
    u_state1   {south MY}
    u_tagsnap0 {middle R0}
    u_tagsnap1 {middle MY}
    u_mesh2    {north MX}
    u_mesh3    {north R180}
}
set west_pairs {{u_mesh0 u_mesh1} {u_tagsnap0 u_tagsnap1} {u_mesh2 u_mesh3}}
# ports, edge, span along the edge as fractions of its length
set pin_plan {
    {desc_*     west  channel}
    {axi_*      west  channel}
    {coord_*    east  {0.5 1.0}}
    {miss_*     east  {0.3 0.6}}
    {lite_*     south {0.0 1.0}}
    {scan_*     south {0.0 1.0}}
    {test_mode  south {0.0 1.0}}
    {clk        south {0.0 1.0}}
    {rst_n      south {0.0 1.0}}
}

# the flow's settings
interp create flow
flow eval [list source $settings]
proc setting {name} {
    return [flow eval [list set $name]]
}
foreach {name wanted} [list utilization [expr {$target_utilization / 100.0}] aspect_ratio $target_aspect \
        west_strip $target_strip pair_gap $target_pair_gap core_chains $core_chains supply_layer $supply_layer] {
    if {[setting $name] != $wanted} {
        fail "setting $name is [setting $name], the plan's is $wanted"
    }
}
if {[setting channel] < [lindex $channel_range 0] || [setting channel] > [lindex $channel_range 1]} {
    fail "setting channel is [setting channel] um, outside $channel_range"
}
if {[setting signal_layers] ne [list [lindex $signal_layers 0] [lindex $signal_layers end]]} {
    fail "signal layers are [setting signal_layers], the plan's are [lindex $signal_layers 0] to [lindex $signal_layers end]"
}
if {[setting macro_halo] < $min_keep_out} {
    fail "macro keep-out of [setting macro_halo] um is under $min_keep_out um"
}
foreach pair [setting pairs] {
    lassign $pair name row side members orients
    foreach member $members orient $orients {
        if {![dict exists $macro_plan $member]} {
            fail "setting places $member, which the plan lacks"
        } elseif {[dict get $macro_plan $member] ne [list $row $orient]} {
            fail "setting places $member in row $row at $orient, the plan has [dict get $macro_plan $member]"
        }
    }
}
foreach group [setting pin_groups] {
    lassign $group name edge patterns
    foreach pattern $patterns {
        foreach planned $pin_plan {
            if {[string match [lindex $planned 0] [string map {[*] ""} $pattern]]} {
                if {[lindex $planned 1] ne $edge} {
                    fail "setting puts $pattern on the $edge edge, the plan on the [lindex $planned 1] edge"
                }
                break
            }
        }
    }
}

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilization
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.002} {
    fail [format "outline is %.1f x %.1f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
}
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set macros [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        regexp {^([^/.]+)} [$inst getName] -> wrapper
        dict set macros $wrapper $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set netlist_area [odb::dbDoubleProperty_find $block scan_netlist_area]
if {$netlist_area eq "NULL"} {
    fail "the database does not record the scan netlist's area"
} else {
    set utilization [expr {100.0 * ([$netlist_area getValue] + $tap_area + $macro_area) / $core_area}]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization of the scan netlist is %.2f%%" $utilization]
    }
    puts [format "utilization %.2f%% from the scan netlist, %.2f%% as placed" $utilization \
        [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# macro places and orientations
dict for {wrapper planned} $macro_plan {
    if {![dict exists $macros $wrapper]} {
        fail "no macro under $wrapper"
        continue
    }
    set inst [dict get $macros $wrapper]
    if {[$inst getOrient] ne [lindex $planned 1]} {
        fail "$wrapper is at [$inst getOrient], the plan has [lindex $planned 1]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$wrapper is not fixed"
    }
}
if {[dict size $macros] != [dict size $macro_plan]} {
    fail "[dict size $macros] macros, the plan has [dict size $macro_plan]"
}
proc box_of {wrapper} {
    return [[dict get $::macros $wrapper] getBBox]
}
set rows {}
foreach pair $west_pairs {
    lassign $pair west east
    if {![dict exists $macros $west] || ![dict exists $macros $east]} continue
    set gap [um [expr {[[box_of $east] xMin] - [[box_of $west] xMax]}]]
    if {abs($gap - $target_pair_gap) > 1.0} {
        fail "$west and $east stand $gap um apart"
    }
    set strip [um [expr {[[box_of $west] xMin] - [$core xMin]}]]
    if {abs($strip - $target_strip) > 1.0} {
        fail "$west stands $strip um from the core's west edge"
    }
    lappend rows [list [um [[box_of $west] yMin]] [um [[box_of $west] yMax]]]
}
set rows [lsort -real -index 0 $rows]
for {set row 1} {$row < [llength $rows]} {incr row} {
    set channel [expr {[lindex $rows $row 0] - [lindex $rows [expr {$row - 1}] 1]}]
    if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
        fail [format "channel %d is %.1f um" $row $channel]
    }
}
if {[dict exists $macros u_state0] && [dict exists $macros u_mesh1]} {
    if {[[box_of u_state0] xMin] < [[box_of u_mesh1] xMax] ||
        [[box_of u_state0] yMax] > [[box_of u_tagsnap0] yMin]} {
        fail "the state pair is not east of mesh A in the south row"
    }
    set gap [um [expr {[[box_of u_state1] xMin] - [[box_of u_state0] xMax]}]]
    if {abs($gap - $target_pair_gap) > 1.0} {
        fail "u_state0 and u_state1 stand $gap um apart"
    }
}

# read data registers beside their macros
dict for {wrapper macro} $macros {
    foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $macro} continue
            set box [$load getBBox]
            set distance [um [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]]
            if {$distance > $capture_distance} {
                fail [format "%s/%s drives %s %.0f um away" $wrapper [[$iterm getMTerm] getName] \
                    [[$load getInst] getName] $distance]
            }
        }
    }
}

# keep-outs
set strip_found 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$core xMin] && abs([um [$box xMax]] - [um [$core xMin]] - $target_strip) < 0.5 &&
        [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
        set strip_found 1
    }
}
if {!$strip_found} {
    fail "no placement blockage covers the west routing strip"
}
set strip_east [expr {[$core xMin] + round($target_strip * 1000)}]
set keep_out [expr {round([setting macro_halo] * 1000) - 10}]
set intruders 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set near [expr {[$box xMin] < $strip_east}]
    dict for {wrapper macro} $macros {
        set other [$macro getBBox]
        if {[$box xMax] > [$other xMin] - $keep_out && [$box xMin] < [$other xMax] + $keep_out &&
            [$box yMax] > [$other yMin] - $keep_out && [$box yMin] < [$other yMax] + $keep_out} {
            set near 1
        }
    }
    if {$near && [incr intruders] <= 5} {
        fail "[$inst getName] stands in a keep-out"
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells in keep-outs"
}

# pins
set tech [[ord::get_db] getTech]
set west_channels {}
set below [$core yMin]
foreach row $rows {
    lappend west_channels [list [um $below] [lindex $row 0]]
    set below [expr {round([lindex $row 1] * 1000)}]
}
lappend west_channels [list [um $below] [um [$core yMax]]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni $signal_layers} {
        fail "$name is on $layer"
    }
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    set planned ""
    foreach entry $pin_plan {
        if {[string match [lindex $entry 0] $name]} {
            set planned $entry
            break
        }
    }
    if {$planned eq ""} {
        fail "$name is in no pin group of the plan"
        continue
    }
    lassign $planned pattern planned_edge span
    if {$edge ne $planned_edge} {
        fail "$name is on the $edge edge, the plan has $planned_edge"
        continue
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2000.0 : ([$box xMin] + [$box xMax]) / 2000.0}]
    set length [expr {$edge in {west east} ? [um [$die dy]] : [um [$die dx]]}]
    if {$span eq "channel"} {
        set inside 0
        foreach channel $west_channels {
            if {$along >= [lindex $channel 0] && $along <= [lindex $channel 1]} { set inside 1 }
        }
        if {!$inside} {
            fail [format "%s at %.1f um faces a macro, not a channel" $name $along]
        }
    } elseif {$along < [lindex $span 0] * $length || $along > [lindex $span 1] * $length} {
        fail [format "%s at %.1f um lies outside %s of the %s edge" $name $along $span $edge]
    }
}

# scan chains
proc buffer_like {inst} {
    return [regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]
}
proc sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[buffer_like [$iterm getInst]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set master [$driver getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[buffer_like $driver] || [regexp {__(inv|clkinv)_} [$master getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return ""
}

set scan_flops [dict create]
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
set chained 0
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set members {}
    while 1 {
        set next {}
        foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink] ? [string match scan_out* [$sink getName]] : [[$sink getMTerm] getName] eq "SCD"} {
                lappend next $sink
            }
        }
        if {[llength $next] != 1} {
            fail "chain $chain breaks after [llength $members] flip-flops ([llength $next] scan loads)"
            break
        }
        set sink [lindex $next 0]
        if {[string match *dbBTerm* $sink]} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [$sink getName]"
            }
            break
        }
        set flop [$sink getInst]
        if {[dict get $scan_flops [$flop getName]]} {
            fail "[$flop getName] is on two chains"
            break
        }
        dict set scan_flops [$flop getName] 1
        lappend members $flop
        set net [[$flop findITerm Q] getNet]
    }
    lappend lengths [llength $members]
    incr chained [llength $members]
    if {![llength $members]} continue

    set wanted [expr {$chain < $core_chains ? "clk" : "lite_clk"}]
    set strangers 0
    foreach flop $members {
        if {[source_of [$flop findITerm CLK]] ne $wanted || [source_of [$flop findITerm SCE]] ne "scan_en"} {
            incr strangers
        }
    }
    if {$strangers} {
        fail "chain $chain has $strangers flip-flops off $wanted or off scan_en"
    }
    if {[source_of [[lindex $members end] findITerm D]] in {rst_n lite_rst_n}} {
        fail "chain $chain ends on a synchronizer's first stage"
    }
    set port [[$block findBTerm scan_in\[$chain\]] getBBox]
    foreach end [list [lindex $members 0] [lindex $members end]] {
        set box [$end getBBox]
        set distance [um [expr {abs([$box xMin] - [$port xMin]) + abs([$box yMin] - [$port yMin])}]]
        if {$distance > $chain_end_distance} {
            fail [format "chain %d has an end %.0f um from the test pins" $chain $distance]
        }
    }
}
if {[llength $lengths] != $core_chains + 1} {
    fail "[llength $lengths] chains, the plan has [expr {$core_chains + 1}]"
} else {
    set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest == 0 || ($longest - $shortest) > $chain_balance * $longest} {
        fail "chains 0 to [expr {$core_chains - 1}] hold $core_lengths flip-flops"
    }
}
if {$chained != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - $chained}] scan flip-flops are on no chain"
}
puts "chains hold $lengths flip-flops"

if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failures"
    exit 1
}
puts "floorplan check passed"
