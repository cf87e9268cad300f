set script [file normalize [info script]]
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set out [input COMPARE_OUT build/checks/compare_clocks]
set corners {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set revisions {A0 B0}
set limit 0.010

# arrivals of one revision at one corner
if {[info exists ::env(COMPARE_SESSION)]} {
    lassign $::env(COMPARE_SESSION) corner revision
    set failed 0
    proc fail {message} {
        puts "FAIL $::corner $::revision $message"
        set ::failed 1
    }
    proc finish {} {
        puts [expr {$::failed ? "ARRIVALS FAIL" : "ARRIVALS WRITTEN"}]
        exit $::failed
    }

    set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corners $corner]
    set views [input COMPARE_VIEWS build/flow/views]
    set odb [input COMPARE_${revision}_ODB ""]
    set sdc [input COMPARE_${revision}_SDC constraints/func.sdc]
    set spef [string map [list "{corner}" $corner] [input COMPARE_${revision}_SPEF ""]]
    set sram_libraries [glob -nocomplain $views/*_TT_1p8V_25C.lib]
    if {![llength $sram_libraries]} {
        fail "no SRAM Liberty in $views"
    }
    foreach file [concat [list $odb $cell_library $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
        if {$file eq "" || ![file readable $file]} {
            fail "cannot read '$file'"
        }
    }
    if {$failed} finish

    read_liberty $cell_library
    foreach library $sram_libraries {
        read_liberty $library
    }
    read_db $odb
    read_sdc $sdc
    # Derates come off, so that a difference is the tree's own and not a derate that one revision's SDC changed.
    unset_timing_derate
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef

        # A clock net that the SPEF misses would be timed with too little wire, and show as a difference.
        set sources {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend sources [get_full_name $source]
            }
        }
        set missing 0
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        foreach line [split [sta::redirect_string_end] \n] {
            set name [string trim $line]
            set pin [get_pins -quiet $name]
            set wired [expr {$pin ne "" && [get_nets -quiet -of_objects $pin] ni {"" NULL}}]
            if {$name ni $sources && !($wired && [sta::is_clock $pin])} continue
            if {[incr missing] <= 5} {
                fail "the SPEF lacks clock net parasitics at $name"
            }
        }
        if {$missing > 5} {
            fail "the SPEF lacks clock net parasitics at [expr {$missing - 5}] more pins"
        }
    } else {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement
    }

    # flip-flop and SRAM clock pins, with their clock and late rising arrival
    set arrivals [open $::env(COMPARE_ARRIVALS) w]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
        set time [get_property $pin arrival_max_rise]
        # an unclocked pin reads as arriving at zero
        if {![llength $clocks] || ![string is double -strict $time] || abs($time) > 1e6} {
            set time -
        }
        puts $arrivals [list [get_full_name $pin] [join $clocks ,] $time]
    }
    close $arrivals
    finish
}

# both revisions at both corners
# Each revision and corner is timed in an openroad session of its own. With two corners loaded, a generated clock's
# latency mixes them.
file mkdir $out
set failures 0
proc fail {corner message} {
    puts "FAIL $corner $message"
    incr ::failures
}
set spefs [lmap revision $revisions {input COMPARE_${revision}_SPEF ""}]
if {[llength [lsearch -all -exact $spefs ""]] == 1} {
    fail all "one revision has a SPEF and the other has none, so their parasitics would not compare"
    puts "CLOCKS FAIL"
    exit 1
}

set figures [open $out/compare_clocks.figures w]
foreach corner [dict keys $corners] {
    set times [dict create]
    set sessions_failed 0
    foreach revision $revisions {
        set ::env(COMPARE_SESSION) [list $corner $revision]
        set ::env(COMPARE_ARRIVALS) $out/arrivals_${revision}_$corner.txt
        file delete $::env(COMPARE_ARRIVALS)
        set log $out/arrivals_${revision}_$corner.log
        set status [catch {exec [info nameofexecutable] -no_init -threads 2 -exit $script >& $log}]
        set lines [split [string trimright [read [set channel [open $log]]]] \n]
        close $channel
        foreach line $lines {
            if {[string match "FAIL *" $line]} {
                puts $line
                incr failures
            }
        }
        if {$status || [lindex $lines end] ne "ARRIVALS WRITTEN" || ![file readable $::env(COMPARE_ARRIVALS)]} {
            fail $corner "the $revision session failed, see $log"
            set sessions_failed 1
            continue
        }
        set channel [open $::env(COMPARE_ARRIVALS)]
        while {[gets $channel line] >= 0} {
            lassign $line pin clocks time
            dict set times $pin $revision [list $clocks $time]
        }
        close $channel
    }
    if {$sessions_failed} continue

    # pin by pin, B0 against A0
    set differences {}
    set kinds [dict create]
    dict for {pin entries} $times {
        foreach revision $revisions other [lreverse $revisions] {
            if {![dict exists $entries $revision]} {
                dict lappend kinds "pins in $other only" "$pin is in $other only"
            } elseif {[lindex [dict get $entries $revision] 1] eq "-"} {
                dict lappend kinds "pins without arrival" "$pin has no clock arrival in $revision"
            }
        }
        if {[dict size $entries] < 2} continue
        lassign [dict get $entries A0] old_clocks old_time
        lassign [dict get $entries B0] new_clocks new_time
        if {$old_time eq "-" || $new_time eq "-"} continue
        if {$old_clocks ne $new_clocks} {
            dict lappend kinds "pins on another clock" "$pin is clocked by $new_clocks in B0 and $old_clocks in A0"
        }
        set difference [expr {$new_time - $old_time}]
        lappend differences [list $pin $difference $old_time $new_time [expr {abs($difference)}]]
    }
    dict for {kind messages} $kinds {
        foreach message [lrange $messages 0 4] {
            fail $corner $message
        }
        if {[llength $messages] > 5} {
            fail $corner "[expr {[llength $messages] - 5}] more $kind"
        }
    }

    # worst first
    set differences [lsort -real -decreasing -index 4 [lsort -index 0 $differences]]
    set over [open $out/over_limit_$corner.txt w]
    set count 0
    foreach entry $differences {
        lassign $entry pin difference old_time new_time
        if {abs($difference) <= $limit} break
        puts $over [format "%s %.4f %.4f %+.4f" $pin $old_time $new_time $difference]
        if {[incr count] <= 5} {
            fail $corner [format "%s arrives %.3f ns %s in B0 than in A0 (%.3f against %.3f ns)" $pin \
                [expr {abs($difference)}] [expr {$difference > 0 ? "later" : "earlier"}] $new_time $old_time]
        }
    }
    close $over
    if {$count > 5} {
        fail $corner [format "%d more pins differ by over %.3f ns" [expr {$count - 5}] $limit]
    }

    puts $figures "\[$corner\]"
    foreach revision $revisions spef $spefs {
        set source [expr {$spef eq "" ? "estimate_parasitics -placement" : [string map [list "{corner}" $corner] $spef]}]
        puts $figures "[string tolower $revision]_parasitics = \"$source\""
    }
    puts $figures "pins = [llength $differences]"
    puts $figures "over_limit = $count"
    if {[llength $differences]} {
        lassign [lindex $differences 0] pin difference
        puts $figures [format "worst_difference_ns = %.4f" $difference]
        puts $figures "worst_pin = \"$pin\""
        puts [format "%s: %d pins compared, %d differ by over %.3f ns, worst %+.4f ns at %s" $corner \
            [llength $differences] $count $limit $difference $pin]
    } else {
        fail $corner "no pin has an arrival in both revisions"
    }
}
close $figures
puts "figures in $out/compare_clocks.figures"

if {$failures} {
    puts "CLOCKS FAIL"
    exit 1
}
puts "CLOCKS PASS"
exit 0
