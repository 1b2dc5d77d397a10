# Each marker of a router report starts with a line "violation type".
proc count_markers {file} {
    set markers 0
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $stream
    return $markers
}
