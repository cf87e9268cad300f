source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] extract.tcl]

# clock pins over the slew target at tt, for the ECO round or the fix round
# Sign-off holds every clock pin to 150 ps at tt, a corner that the flow's ss and ff sessions do not time. This session
# extracts the routed database, times it at tt alone, and lists each clock pin over the target with the pin that
# drives its net, for flow/eco.tcl to mend at ss. The routed database is extracted here at all three corners, after the
# same renaming that the ECO sessions make, so that those read the same names.
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $views/${sram_512}_TT_1p8V_25C.lib
read_liberty $views/${sram_256}_TT_1p8V_25C.lib
read_db [stage_db $eco_start]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set reports $eco_reports
file mkdir $reports
puts "[clean_names $block] names cleaned"
foreach extracted {ss ff tt} {
    extract_corner $extracted $reports/route.$extracted.spef
}
read_spef $reports/route.tt.spef

set list [open $reports/clock_slew_tt.txt w]
set count 0
set total 0
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */u_macro/clk*]] {
    incr total
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $clock_slew_target} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    puts $list [format "%s %s %.3f" [get_full_name $pin] [get_full_name $driver] $slew]
    incr count
}
close $list
puts "clock_slew_tt: $count of $total clock pins over $clock_slew_target ns at tt"
