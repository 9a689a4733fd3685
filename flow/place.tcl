source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
load_design floorplan
hook place

# Spares first, fixed at their cluster centres, so that the first placement
# already leaves them room. Inserted after it, as in run 19, they pushed logic
# aside in the incremental placement, and st_frame_error's output inverter
# went 65.5 um west of its pin (44.3 ps more clock to output).
spare_insert

# first placement, then chains by location
global_placement -timing_driven -routability_driven -density $place_density
scan_stitch $layout_dir/scan_chains.txt
global_placement -incremental -timing_driven -routability_driven -density $place_density

# the hold band has done its work once the logic is spread; legal placement allows no fixed cell under it
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# functional port registers beside their pins
# At 667 ps timing-driven placement pulled dm_sof's and dm_valid's registers
# 60 um toward their data, which moves the block's port timing. The register
# behind each port, through at most two inverters or buffers and the scan
# chain aside, is set by its pin before legalization, and so are the
# inverters and buffers between them.
proc port_register {net depth {between {}}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        if {[is_register $inst]} {
            lappend found [list $inst $between]
        } elseif {$depth > 0 && [llength [signal_inputs $inst]] == 1} {
            foreach other [$inst getITerms] {
                if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getNet] eq $net} continue
                if {[$other isInputSignal] || [$other isOutputSignal]} {
                    lappend found {*}[port_register [$other getNet] [expr {$depth - 1}] [concat $between [list $inst]]]
                }
            }
        }
    }
    lsort -unique $found
}

set core [$block getCoreArea]
set moved 0
set moved_between 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(eq|dm|st|cfg)_} [$bterm getName]]} continue
    set registers [port_register [$bterm getNet] 2]
    if {[llength [lsort -unique [lmap entry $registers {lindex $entry 0}]]] != 1} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} continue
    set between [lsort -unique [concat {*}[lmap entry $registers {lindex $entry 1}]]]
    foreach inst [concat [list [lindex $registers 0 0]] $between] {
        set master [$inst getMaster]
        set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
    }
    incr moved
    incr moved_between [llength $between]
}
puts "place: $moved port registers set beside their pins, with $moved_between inverters and buffers between them"

# A port register by its pin still drives its scan successor, which the chain
# order may put far away: run 21's first layout had st_frame_error's QN
# drive 13.9 fF with a slew of 181 ps, 66 ps more clock to output than
# st_lock's. Every load off the port's own path gets a buffer at the register.
set isolated 0
set path_cells [output_path_cells]
set on_path {}
foreach inst $path_cells { dict set on_path [$inst getName] 1 }
foreach inst $path_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $on_path [[$iterm getInst] getName]]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {![llength $loads] || [llength [[$out getNet] getBTerms]]} continue
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $loads] -buffer_name port_isolation \
            -net_name port_isolation -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr isolated
    }
}
puts "place: $isolated port registers' other loads behind a buffer of their own"

# ports, drive limits, ties (scan_en gets its buffer tree here)
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && ![string match spare_* [$inst getName]]} { dict set ties $master 1 }
}
foreach master [dict keys $ties] {
    repair_tie_fanout -separation 2 $master/[expr {[string match TIEHI* $master] ? "H" : "L"}]
}

# scan_en tree: buffers and the largest fanout behind the port
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[llength [signal_inputs $inst]] == 1 && ![is_register $inst]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts [format "place: scan_en tree of %d buffers, largest fanout %d" $buffers $widest]

# setup at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
save_stage place
report_stage place
