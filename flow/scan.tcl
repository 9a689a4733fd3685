proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# port behind a clock net, through clock gates, buffers and inverters
proc clock_source {net} {
    if {[info exists ::clock_source_of($net)]} { return $::clock_source_of($net) }
    set source ""
    set driver [net_driver $net]
    if {$driver eq ""} {
    } elseif {[string match *dbBTerm* $driver]} {
        set source [$driver getName]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set input [[lindex [signal_inputs $inst] 0] getNet]
            if {$input ne "NULL"} { set source [clock_source $input] }
        }
    }
    set ::clock_source_of($net) $source
    return $source
}

# a register that samples a reset port or another clock's register
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        if {[string match *dbBTerm* $driver]} {
            return [expr {[$driver getName] ni $::scan_clock_ports}]
        }
        set from [$driver getInst]
        if {[is_register $from]} {
            set other [clock_source [[$from findITerm CLK] getNet]]
            return [expr {$other ne $clock}]
        }
        set inputs [signal_inputs $from]
        if {[llength $inputs] != 1} { break }
        set net [[lindex $inputs 0] getNet]
    }
    # synchronizer modules keep their name in the flat netlist
    set name [$inst getName]
    if {[string match $::sync_first_stage $name]} { return 1 }
    if {![string match -nocase *sync* $name]} { return 0 }
    set parent [string range $name 0 [string last . $name]]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return 1 }
    set from [$driver getInst]
    return [expr {!([is_register $from] && [string first $parent [$from getName]] == 0)}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# swap every flop for its scan twin, keeping name, size and Vt
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $inst_name]
        foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]]
    puts [format "scan: %d flops swapped to SDFH, %d registers without scan" $swapped $left]
}

# point scan_out at the last register, taking the tie that held it low
# (through a buffer, or through the scan output gate whose other input is scan_en)
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    set load $bterm
    set driver ""
    if {$old ne "NULL"} { set driver [net_driver $old] }
    if {$driver ne "" && ![string match *dbBTerm* $driver]} {
        set inst [$driver getInst]
        set tied {}
        foreach input [signal_inputs $inst] {
            set input_net [$input getNet]
            if {$input_net eq "NULL"} continue
            set source [net_driver $input_net]
            if {$source ne "" && ![string match *dbBTerm* $source] \
                    && [string match TIE* [[[$source getInst] getMaster] getName]]} {
                lappend tied $input
            }
        }
        if {[llength $tied] == 1} {
            set load [lindex $tied 0]
            set old [$load getNet]
            set driver [net_driver $old]
        }
    }
    if {$old ne "NULL"} { $load disconnect }
    $load connect $net
    if {$driver ne "" && ![string match *dbBTerm* $driver]} {
        set tie [$driver getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}

# order one group along a column: down its west half, up its east half
proc column_order {insts} {
    set sorted [lsort -real -index 1 [lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -real -index 2 [lrange $sorted $half end]]
    set order [lmap item [concat $west $east] {lindex $item 0}]

    # never end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    set end $last
    while {$end >= 0 && [lindex $order $end] in $::first_stages} { incr end -1 }
    if {$end >= 0 && $end != $last} {
        set keep [lindex $order $end]
        set order [linsert [lreplace $order $end $end] end $keep]
    }
    return $order
}

proc stitch_chain {index clock order} {
    set net [port_net scan_in\[$index\]]
    foreach inst $order {
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        set net [output_net $inst QN]
    }
    connect_scan_out scan_out\[$index\] $net
    set length [llength $order]
    puts $::scan_record [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d %d" \
        $index $clock $index $index $length [expr {$length % 2}]]
    lappend ::scan_members [list $index $order]
}

# stitch by location: columns of clk_core registers west to east, one chain of cfg_clk registers
proc scan_stitch {file} {
    set block [ord::get_db_block]
    set ::scan_clock_ports {clk_core cfg_clk}
    array unset ::clock_source_of
    set core {}
    set cfg {}
    set ::first_stages {}
    set unscanned 0
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {[first_stage $inst $clock]} { lappend ::first_stages $inst }
        switch -- $clock {
            clk_core { lappend core $inst }
            cfg_clk { lappend cfg $inst }
            default { incr unscanned }
        }
    }
    if {$unscanned} { error "scan: $unscanned registers on no known clock" }
    puts [format "scan: %d registers on clk_core, %d on cfg_clk, %d first stages of synchronizers" \
        [llength $core] [llength $cfg] [llength $::first_stages]]

    set ::scan_record [open $file w]
    set ::scan_members {}
    puts $::scan_record "# chain index clock scan_in scan_out length inverting"

    set count $::scan_chains_core
    set by_x [lsort -integer -index 1 [lmap inst $core {list $inst [[$inst getBBox] xMin]}]]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * $total / $count}]
        set to [expr {($index + 1) * $total / $count - 1}]
        set group [lmap item [lrange $by_x $from $to] {lindex $item 0}]
        stitch_chain $index clk_core [column_order $group]
    }
    stitch_chain $::scan_chain_cfg cfg_clk [column_order $cfg]

    puts $::scan_record "# chain position instance"
    foreach chain $::scan_members {
        lassign $chain index order
        set position 0
        foreach inst $order {
            puts $::scan_record [format "%d %d %s" $index $position [string map {\\ ""} [$inst getName]]]
            incr position
        }
    }
    close $::scan_record
    puts "scan: chains written to $file"
}
