source [file join [file dirname [info script]] settings.tcl]

# one corner a session, ss unless FLOW_CORNER says otherwise
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]

proc read_libraries {} {
    global cell_libs corner_libs corner views sram_512 sram_256
    read_liberty $cell_libs/[dict get $corner_libs $corner]
    read_liberty $views/${sram_512}_TT_1p8V_25C.lib
    read_liberty $views/${sram_256}_TT_1p8V_25C.lib
}

proc read_physical {} {
    global platform views sram_512 sram_256
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $views/$sram_512.lef
    read_lef $views/$sram_256.lef
}

proc stage_db {stage} {
    global build design
    return $build/$stage/$design.odb
}

proc load_stage {stage} {
    read_libraries
    read_db [stage_db $stage]
}

proc save_stage {stage} {
    file mkdir [file dirname [stage_db $stage]]
    write_db [stage_db $stage]
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc dbu {microns} {
    return [expr {round($microns * 1000)}]
}

# A backslash in front of a plain character is read as an error by SPEF readers; the tree builder makes such names from
# escaped bus indices.
proc clean_names {block} {
    set renamed 0
    foreach object [concat [$block getNets] [$block getInsts]] {
        set name [$object getName]
        if {[regexp {\\[A-Za-z0-9_]} $name]} {
            $object rename [regsub -all {\\([A-Za-z0-9_])} $name {\1}]
            incr renamed
        }
    }
    return $renamed
}
