read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach library [glob $::env(CHECK_VIEWS)/*_TT_1p8V_25C.lib] {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# latest register clock net of a buffer, not of a clock gate
# A gate's net would put the macro's pin and wire on that gate's own registers, and a second fault (the gate's lead)
# would come with the planted one: on a0-route-7 after its fix round the latest register was behind a delayed gate.
set latest ""
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[get_property $driver lib_pin_name] eq "GCLK"} continue
    set time [get_property $pin arrival_max_rise]
    if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list $pin $time]
    }
}
set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $latest 0]]]]

# read port clock moved there
set iterm [[[ord::get_db_block] findInst u_mesh3/u_macro] findITerm clk1]
puts [format "u_mesh3/u_macro/clk1 moves from %s to %s, which reaches %s at %.3f ns" [[$iterm getNet] getName] \
    [$net getName] [get_full_name [lindex $latest 0]] [lindex $latest 1]]
$iterm disconnect
$iterm connect $net
write_db $::env(CHECK_BAD_ODB)
