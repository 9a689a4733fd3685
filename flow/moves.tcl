# moves of a metal-only change, one a line: instance, pin, net
proc read_moves {file} {
    set in [open $file]
    set moves {}
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
        if {[llength $fields] != 3} { error "$file:$number: expected instance, pin and net" }
        lappend moves [list $number {*}$fields]
    }
    close $in
    if {[llength $moves] == 0} { error "$file holds no move" }
    return $moves
}
