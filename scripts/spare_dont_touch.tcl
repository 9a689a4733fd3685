source [file dirname [info script]]/layout_common.tcl

# The DEF carries no don't-touch attribute, so the spare check takes it from
# the database that the layout stage saved with the DEF.
set def [layout_def]
set db_file [env_or SPARE_DB [file rootname $def].odb]
set list_file [env_or SPARE_DONT_TOUCH build/checks/spare_dont_touch.txt]
require $db_file
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$db_file holds no placed instances" }

set lines {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend lines "instance [$inst getName]" }
}
set instances [llength $lines]
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend lines "net [$net getName]" }
}

file mkdir [file dirname $list_file]
set out [open $list_file w]
puts $out "database $db_file [llength [$block getInsts]] instances [llength [$block getNets]] nets"
if {[llength $lines]} { puts $out [join $lines \n] }
close $out
puts [format "don't-touch: %d instances and %d nets in %s, listed in %s" \
    $instances [expr {[llength $lines] - $instances}] $db_file $list_file]
