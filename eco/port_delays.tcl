source [file join [file dirname [info script]] .. flow load.tcl]

# port delays of one SDC, as the timer reads them
read_libraries
read_db $::env(BUDGET_ODB)
read_sdc $::env(BUDGET_SDC)
write_sdc -no_timestamp $::env(BUDGET_DUMP)
