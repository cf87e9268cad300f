read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(HANDOFF_PIN_ORDER) w]

# signal pins by edge, each edge in the order of its coordinate
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [dict create \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend rows [list [lsearch {west north east south} $edge] $along [$bterm getName] $edge \
                [[$box getTechLayer] getName] $x $y]
            incr shapes
        }
    }
    if {!$shapes} {
        error "port [$bterm getName] has no pin shape"
    }
}

puts $out [format "%-24s %-6s %-6s %10s %10s" port edge layer x_um y_um]
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row rank along name edge layer x y
    puts $out [format "%-24s %-6s %-6s %10.3f %10.3f" $name $edge $layer \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
close $out
puts "[llength $rows] pin shapes written to $::env(HANDOFF_PIN_ORDER)"
