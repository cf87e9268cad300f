source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock
# lite_clk is the top's divide-by-two of clk, rising edges aligned, so it is generated from clk on its own pin and every
# path between the two is timed.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]
set_clock_uncertainty -setup 0.36 [get_clocks lite_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lite_clk]

# between the clocks
# The top's divider must bring the lite_clk edge to its pin between 0.2 and 0.8 ns after the clk edge reaches the clk
# pin, at every corner. The late end of that window is added to the uncertainty where it shortens a path, and the early
# end is given no credit.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -setup 0.36
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -hold 0.85
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -setup 1.16
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -hold 0.05

# functional mode
# scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# tile descriptors
port_budget $core 4.85 {desc_valid desc_data[*]} {desc_ready}

# mesh read master
port_budget $core 5.45 {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]} \
    {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*] axi_arcache[*] axi_arprot[*] axi_rready}

# coordinate bus
port_budget $core 4.85 {coord_ready} \
    {coord_valid coord_view[*] coord_first coord_last coord_mask[*] coord_lbptr[*] coord_x[*] coord_y[*] coord_line[*]}

# miss credit link
port_budget $core 4.85 {miss_credit miss_credit_line[*]} {miss_valid miss_view[*] miss_block[*] miss_line[*]}

# register slave
port_budget $register 10.9 {lite_rst_n lite_awvalid lite_awaddr[*] lite_wvalid lite_wdata[*] lite_wstrb[*] lite_bready \
    lite_arvalid lite_araddr[*] lite_rready} \
    {lite_awready lite_wready lite_bvalid lite_bresp[*] lite_arready lite_rvalid lite_rdata[*] lite_rresp[*] lite_irq}

# resets and test
port_budget $core 4.85 {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $register 4.85 {scan_in[7]} {scan_out[7]}
