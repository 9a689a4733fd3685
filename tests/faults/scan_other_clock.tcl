source scripts/layout_common.tcl

set def $layout_dir/final.def
set block [read_layout $def]

# flop halfway along a chain, from the recorded list
proc halfway {chain} {
    set in [open $::layout_dir/scan_chains.txt]
    set length ""
    set name ""
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} { set length [lindex $line 5] }
        if {$length ne "" && [llength $line] == 3 && [lindex $line 0] == $chain && [lindex $line 1] == $length / 2} {
            set name [lindex $line 2]
        }
    }
    close $in
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$name eq "" || $inst eq "NULL"} { fail "no flop halfway along chain $chain" }
    return $inst
}

# a flop of the cfg_clk chain takes the clock of a clk_core chain
set flop [halfway 16]
set clock [[[halfway 0] findITerm CLK] getNet]
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $clock
puts "scan_other_clock: [string map {\\ ""} [$flop getName]] of chain 16 now clocked by [$clock getName]"
write_def $def
