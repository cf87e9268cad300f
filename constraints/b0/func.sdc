# A0's functional constraints, with the budgets that B0 changes set again below
source [file join [file dirname [info script]] .. func.sdc]

# mesh read master inputs
port_budget $core 6.67 {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]} {}

# coordinate bus, on the north edge
port_budget $core 6.67 {coord_ready} \
    {coord_valid coord_view[*] coord_first coord_last coord_mask[*] coord_lbptr[*] coord_x[*] coord_y[*] coord_line[*]}
