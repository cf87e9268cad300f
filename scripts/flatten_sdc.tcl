proc flatten {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set text {}
    foreach line $lines {
        # A source relative to the SDC's own folder would break in the copy, so the file it names is put in its place.
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^\]]+)\]\s*$} $line -> parts]} {
            lappend text [string trimright [flatten [file join [file dirname $path] {*}$parts]] \n]
        } elseif {[string match *info\ script* $line]} {
            error "$path: cannot resolve '$line'"
        } else {
            lappend text $line
        }
    }
    return [join $text \n]
}

lassign $argv in out
set channel [open $out w]
puts -nonewline $channel [flatten $in]
close $channel
