# The extracted parasitics no longer fit the pins of moved cells. Their nets
# take a placement estimate, written for splice_spef.py to put into the
# hand-off extraction after the DEF, so that the checks still read the SPEF.
proc write_moved_estimate {insts name} {
    set touched {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    source $::set_rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
    file mkdir build/faults
    estimate_parasitics -placement -spef_file build/faults/$name.spef
    set out [open build/faults/$name.nets w]
    puts $out [join [dict keys $touched] \n]
    close $out
}

# the core corner farthest from a point
proc far_corner {block x y} {
    set core [$block getCoreArea]
    list [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMax] : [$core xMin]}] \
        [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] : [$core yMin]}]
}
