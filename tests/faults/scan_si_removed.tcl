source scripts/layout_common.tcl

set def $layout_dir/final.def
set block [read_layout $def]

# the flop halfway along chain 3 loses its scan input
set in [open $layout_dir/scan_chains.txt]
set length ""
set name ""
while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "chain" && [lindex $line 1] == 3} { set length [lindex $line 5] }
    if {$length ne "" && [llength $line] == 3 && [lindex $line 0] == 3 && [lindex $line 1] == $length / 2} {
        set name [lindex $line 2]
    }
}
close $in
set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
if {$name eq "" || $inst eq "NULL"} { fail "no flop halfway along chain 3" }
[$inst findITerm SI] disconnect
puts "scan_si_removed: SI of $name (chain 3, flop [expr {$length / 2}] of $length) left open"
write_def $def
