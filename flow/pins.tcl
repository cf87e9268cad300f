source [file join [file dirname [info script]] load.tcl]

load_stage floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# ports of a group, buses in bit order
proc ports_of {patterns taken} {
    set found {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || $name in $taken || $name in $found} continue
            if {[string match $glob $name]} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
                lappend matched [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
            }
        }
        if {![llength $matched]} {
            error "pin pattern $pattern matches no port"
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
            lappend found [lindex $entry 2]
        }
    }
    return $found
}

# macro edges along the west column, south to north
set column {}
foreach pair $pairs {
    lassign $pair name row side members
    if {$side ne "west"} continue
    set box [[$block findInst [lindex $members 0]/u_macro] getBBox]
    lappend column [list [um [$box yMin]] [um [$box yMax]]]
}
set column [lsort -real -index 0 $column]
set channels {}
set below [um [$core yMin]]
foreach span $column {
    lappend channels [expr {($below + [lindex $span 0]) / 2.0}]
    set below [lindex $span 1]
}
lappend channels [expr {($below + [um [$core yMax]]) / 2.0}]

# east end of a pair
proc pair_east {wanted} {
    global pairs
    foreach pair $pairs {
        lassign $pair name row side members
        if {$name ne $wanted} continue
        set box [[[ord::get_db_block] findInst [lindex $members end]/u_macro] getBBox]
        return [um [$box xMax]]
    }
    error "no macro pair $wanted"
}

# groups along their edges
set inset [expr {$pin_depth / 2.0}]
set taken {}
set edge_end [dict create]
foreach group $pin_groups {
    lassign $group name edge patterns anchor spacing
    set ports [ports_of $patterns $taken]
    lappend taken {*}$ports
    set layer [$tech findLayer [dict get $pin_layers $edge]]
    set track [um [$layer getPitch]]
    set pitch [expr {$spacing * $track}]
    set span [expr {([llength $ports] - 1) * $pitch}]
    switch [lindex $anchor 0] {
        channel { set start [expr {[lindex $channels [lindex $anchor 1]] - $span / 2.0}] }
        at {
            set length [expr {$edge in {west east} ? [um [$die yMax]] : [um [$die xMax]]}]
            set start [expr {[lindex $anchor 1] * $length - $span / 2.0}]
        }
        after { set start [expr {[pair_east [lindex $anchor 1]] + 10.0 * $pitch}] }
        next { set start [expr {[dict get $edge_end $edge] + 4.0 * $pitch}] }
    }
    set offset [expr {$track / 2.0}]
    set position [expr {ceil(($start - $offset) / $track) * $track + $offset}]
    set length [expr {$edge in {west east} ? [um [$core yMax]] : [um [$core xMax]]}]
    if {$position < $core_margin || $position + $span > $length} {
        error [format "pin group %s needs %.1f um from %.1f um and leaves its edge" $name $span $position]
    }
    foreach port $ports {
        switch $edge {
            west  { set location [list $inset $position]; set size [list $pin_depth [um [$layer getWidth]]] }
            east  { set location [list [expr {[um [$die xMax]] - $inset}] $position]; set size [list $pin_depth [um [$layer getWidth]]] }
            south { set location [list $position $inset]; set size [list [um [$layer getWidth]] $pin_depth] }
            north { set location [list $position [expr {[um [$die yMax]] - $inset}]]; set size [list [um [$layer getWidth]] $pin_depth] }
        }
        place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    dict set edge_end $edge [expr {$position - $pitch}]
    puts [format "%-7s %-5s %3d pins from %.2f to %.2f um" $name $edge [llength $ports] \
        [expr {$position - $pitch - $span}] [expr {$position - $pitch}]]
}

set left {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $taken} {
        lappend left [$bterm getName]
    }
}
if {[llength $left]} {
    error "ports in no pin group: $left"
}

save_stage pins
