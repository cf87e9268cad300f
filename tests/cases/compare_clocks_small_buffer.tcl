read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach library [glob $::env(COMPARE_VIEWS)/*_TT_1p8V_25C.lib] {
    read_liberty $library
}
read_db $::env(COMPARE_A0_ODB)
read_sdc constraints/func.sdc

# leaf clock buffer with the most register clock pins
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set chosen ""
set chosen_sinks {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__clkbuf_*"] {
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {$net in {"" NULL}} continue
    set sinks [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
    set others [lsearch -all -inline -not -exact [lmap sink $sinks {dict exists $register_pins $sink}] 1]
    if {![llength $sinks] || [llength $others]} continue
    if {[llength $sinks] > [llength $chosen_sinks] ||
        ([llength $sinks] == [llength $chosen_sinks] && [get_full_name $cell] < [get_full_name $chosen])} {
        set chosen $cell
        set chosen_sinks $sinks
    }
}
if {$chosen eq ""} {
    error "no clock buffer drives only register clock pins"
}

# shrunk to the smallest clock buffer
set inst [sta::sta_to_db_inst $chosen]
set old [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
puts "[get_full_name $chosen]: $old becomes sky130_fd_sc_hd__clkbuf_1 under [llength $chosen_sinks] register clock pins"
set channel [open $::env(COMPARE_BAD_SINKS) w]
puts $channel [join [lsort $chosen_sinks] \n]
close $channel
write_db $::env(COMPARE_BAD_ODB)
