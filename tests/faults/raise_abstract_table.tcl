# deliberate test bug: raises by 10 ps the setup table value of eq_sof (data
# rise) at a 40 ps clock slew and a 10 ps data slew, in the Liberty model named
# on the command line, in place. The first table point (both slews 0) keeps its value.
set file [lindex $argv 0]
set in [open $file]
set text [read $in]
close $in

proc give_up {message} {
    puts stderr "$::file: $message"
    exit 1
}

proc index_of {values wanted what} {
    set at [lsearch -real -exact [split [string map {" " ""} $values] ,] $wanted]
    if {$at < 0} { give_up "$what has no index $wanted in ($values)" }
    return $at
}

# the table
set pin [string first "pin(\"eq_sof\")" $text]
if {$pin < 0} { give_up "no pin eq_sof" }
set setup [string first "timing_type : setup_rising;" $text $pin]
set next_pin [string first "pin(" $text $pin+1]
if {$setup < 0 || ($next_pin >= 0 && $setup > $next_pin)} { give_up "eq_sof has no setup_rising arc" }
if {![regexp -indices -start $setup {rise_constraint\((\w+)\)\s*\{\s*values\(([^)]*)\)} $text -> name_at values_at]} {
    give_up "the setup_rising arc of eq_sof has no rise_constraint table"
}
set template [string range $text {*}$name_at]

# its indices
if {![regexp "lu_table_template\\($template\\)\\s*\\{(\[^\}\]*)\\}" $text -> body]
        || ![regexp {variable_1 : related_pin_transition;} $body]
        || ![regexp {variable_2 : constrained_pin_transition;} $body]
        || ![regexp {index_1\("([^"]*)"\)} $body -> index1]
        || ![regexp {index_2\("([^"]*)"\)} $body -> index2]} {
    give_up "template $template is no table of related and constrained pin slews"
}
set row [index_of $index1 40 "template $template"]
set column [index_of $index2 10 "template $template"]

# the value
set rows [regexp -all -inline {"[^"]*"} [string range $text {*}$values_at]]
set values [split [string trim [lindex $rows $row] \"] ,]
set old [lindex $values $column]
lset values $column [format %.2f [expr {$old + 10.0}]]
lset rows $row "\"[join $values ,]\""
set out [open $file w]
puts -nonewline $out [string replace $text {*}$values_at [join $rows ",\\\n "]]
close $out
puts "raised the eq_sof setup (data rise) value at 40 ps and 10 ps in $file from $old to [lindex $values $column] ps"
