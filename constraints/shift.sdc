source /opt/signoff/sdc.tcl

# shift clocks
# in scan shift the tester drives both clock pins at 20 MHz, in phase
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name lite_clk -period 50.0 [get_ports lite_clk]
set_clock_uncertainty -setup 0.36 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk lite_clk}]

# shift mode
# every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed, so the tester holds the resets
set_case_analysis 1 [get_ports test_mode]

# drivers and loads of the top
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk lite_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, so their derate is doubled
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# port budgets, counted from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set register [at_mean_arrival lite_clk]

proc port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget [get_ports $inputs]
        set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget [get_ports $outputs]
        set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
    }
}

# scan chains, chain 7 on lite_clk
port_budget $core 10.9 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $register 10.9 {scan_in[7]} {scan_out[7]}

# resets and test
port_budget $core 10.9 {rst_n scan_en test_mode} {}
port_budget $register 10.9 {lite_rst_n} {}

# functional ports, held by the tester during shift
port_budget $core 10.9 {desc_valid desc_data[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*] \
    coord_ready miss_credit miss_credit_line[*]} \
    {desc_ready axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*] axi_arcache[*] \
    axi_arprot[*] axi_rready coord_valid coord_view[*] coord_first coord_last coord_mask[*] coord_lbptr[*] coord_x[*] \
    coord_y[*] coord_line[*] miss_valid miss_view[*] miss_block[*] miss_line[*]}
port_budget $register 10.9 {lite_awvalid lite_awaddr[*] lite_wvalid lite_wdata[*] lite_wstrb[*] lite_bready lite_arvalid \
    lite_araddr[*] lite_rready} \
    {lite_awready lite_wready lite_bvalid lite_bresp[*] lite_arready lite_rvalid lite_rdata[*] lite_rresp[*] lite_irq}
