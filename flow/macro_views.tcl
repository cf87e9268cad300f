# Writes run-time copies of the SRAM views into the folder given as the first argument.
# Liberty loses the 0.04 ns transition limit on the macro inputs, which no cell meets and which stops repair_design at
# the slow corner. The SDC sets the limit that the flow works to. LEF gains a gate area on every input pin, because the
# kit's LEF has none and the antenna repair would otherwise ignore nets into the macros.

set out [lindex $argv 0]
file mkdir $out
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set in [open $kit/lib/${macro}_TT_1p8V_25C.lib]
    set text [read $in]
    close $in
    set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
    if {$removed == 0} {
        error "$macro: no 0.04 ns transition limit found in its Liberty"
    }
    set lib [open $out/${macro}_TT_1p8V_25C.lib w]
    puts -nonewline $lib $text
    close $lib

    set in [open $kit/lef/$macro.lef]
    set text [read $in]
    close $in
    set added [regsub -all {(\n\s*PIN\s+\S+\s*\n\s*DIRECTION\s+INPUT\s*;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
    if {$added == 0} {
        error "$macro: no input pin found in its LEF"
    }
    set lef [open $out/$macro.lef w]
    puts -nonewline $lef $text
    close $lef
    puts "$macro: $removed transition limits removed, $added input pins given a gate area"
}
