source [file join [file dirname [info script]] load.tcl]

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set log $build/checks/[file rootname [file tail $sdc]]
file mkdir [file dirname $log]
read_libraries
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [stage_db global]}]
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
tee -file $log.sdc.log -quiet "read_sdc $sdc"
set messages [open $log.sdc.log]
foreach line [split [read $messages] \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "$sdc: $line"
    }
}
close $messages

# unconstrained endpoints, unclocked registers, loops
check_setup -verbose > $log.setup.txt
if {[file size $log.setup.txt]} {
    lappend failures "check_setup with $sdc is not clean, see $log.setup.txt"
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    lappend failures "[llength $macros] macros, expected 8"
}

# supplies, logically on every cell and physically across the grid, since cells are not yet on their rows
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 10} {
    lappend failures "[expr {$open - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "global placement checks passed with $sdc"
