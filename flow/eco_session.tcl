# constraints, wire parasitics and cell and layer choices of every ECO session, sourced at the top level after the
# session has loaded its database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
