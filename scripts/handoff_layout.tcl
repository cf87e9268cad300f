read_db $::env(HANDOFF_ODB)
set lef $::env(HANDOFF_LEF)

# abstract
write_abstract_lef -bloat_occupied_layers $lef

# The met5 straps are the supply pins, and the top's own straps land on them, so met5 keeps its pins and loses the
# obstruction that covers the whole block.
set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
if {$start >= 0} {
    set end [string first "\n  END" $text $start+1]
    set obstructions [regsub -all {    LAYER met5 ;\n(     RECT [^\n]*\n)*} [string range $text $start $end] ""]
    if {[string match "*LAYER met5*" $obstructions]} {
        error "the met5 obstruction in $lef has a form that this script does not remove"
    }
    set text [string replace $text $start $end $obstructions]
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

# parasitics
# The kit's rules hold a single process corner, so one extraction serves every timing corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
if {![file exists $::env(HANDOFF_SPEF)] || [file size $::env(HANDOFF_SPEF)] == 0} {
    error "extraction wrote no parasitics, so the database may not be routed"
}
