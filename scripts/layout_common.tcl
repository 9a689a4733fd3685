set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc require {args} {
    foreach file $args {
        if {![file readable $file]} { fail "$file is missing" }
    }
}

# the routed database once there is one, else the placed one
proc layout_def {} {
    set def [env_or CHECK_DEF ""]
    if {$def eq ""} {
        set def $::layout_dir/final.def
        if {![file exists $def]} { set def $::layout_dir/place.def }
    }
    require $def
    return $def
}

# A routed layout is timed with the hand-off extraction, which is the
# sign-off's own and serves both corners. The finish stage's files come from
# the layout tool's own extractor, whose capacitances differ. The checks
# build no extraction, and no estimate stands in for it.
proc handoff_spef {def} {
    set spef [env_or HANDOFF_SPEF build/handoff_work/cru.spef]
    if {![file readable $spef]} { fail "$spef is missing; make handoff extracts it from $def" }
    if {[file mtime $spef] < [file mtime $def]} { fail "$spef is older than $def; make handoff extracts it again" }
    return $spef
}

proc read_layout {def} {
    require $::tech_lef {*}$::cell_lefs $::macro_lef
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$def holds no placed instances" }
    return $block
}

proc read_corner_libraries {corners} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        require {*}$::libs($corner)
        foreach lib $::libs($corner) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# flip-flops and latches, scan or not
proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL)[^_]*_ASAP7} [[$inst getMaster] getName]
}

# a clock tree is built once the clock port drives buffers rather than registers
proc tree_built {block} {
    set net [[$block findBTerm clk_core] getNet]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_register [$iterm getInst]]} { incr registers } else { incr others }
    }
    expr {$registers < 16 && $others > 0}
}

# an instance by its synthesized name, brackets escaped as the database keeps them
proc find_named {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    return NULL
}

# routed length of a net's wire, in um
proc routed_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        }
    }
    expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
