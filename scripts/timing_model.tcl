set corner $::env(HANDOFF_CORNER)
set libraries {
    ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
    tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
    ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
foreach library [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib] {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# parasitics of the model's own corner (ss for ss_100C_1v60)
set spef [string map [list "{corner}" [lindex [split $corner _] 0]] $::env(HANDOFF_SPEF)]
read_spef $spef

# A net that the SPEF misses would enter the model with no wire at all. A driver that has no load (a dummy load of the
# tree builder, an input port that nothing reads, a spare output of a tie cell) has no wire to annotate and is passed;
# every other listed driver fails, as does a list that does not match the report's counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    error "the annotation report has no driver counts"
}
set block [ord::get_db_block]
set listed 0
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set term [expr {[string first / $name] >= 0 ? [$block findITerm $name] : [$block findBTerm $name]}]
    if {$term eq "NULL"} {
        lappend loaded $name
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$loads} {
        lappend loaded $name
    }
}
if {$listed != $unannotated + $partial} {
    error "the annotation report lists $listed drivers, against $unannotated unannotated and $partial in part"
}
puts "[expr {$listed - [llength $loaded]}] of $listed unannotated drivers have no load"
if {[llength $loaded]} {
    puts [join [lrange $loaded 0 20] \n]
    error "the SPEF leaves [llength $loaded] drivers with loads unannotated or annotated in part"
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name malekula_dce_$corner -cell_name malekula_dce $::env(HANDOFF_LIBERTY)
