source [file dirname [info script]]/layout_common.tcl

set corner [env_or ABSTRACT_CORNER slow]
if {$corner ni $corners} { fail "ABSTRACT_CORNER $corner is none of $corners" }
set tag [dict get {slow ss fast ff} $corner]
set lef [env_or ABSTRACT_LEF ""]
set lib [env_or ABSTRACT_LIB build/handoff/cru_$tag.lib]
set sdc [env_or ABSTRACT_SDC build/handoff/cru_model_$tag.sdc]
set spef [env_or ABSTRACT_SPEF build/handoff/cru_$tag.spef]
set def [env_or CHECK_DEF $layout_dir/final.def]
set limit_ps 2.0
set limit_pct 2.0
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
require $def $lib $sdc $spef {*}$lef

# the timing sessions want more than the one thread that a project check starts with
set_thread_count [env_or ABSTRACT_THREADS 4]

set misses 0
proc miss {message} {
    puts "FAIL $message"
    incr ::misses
}

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# LEF reader: size, pins and obstructions in database units
proc lef_ignored {context key} {
    set ignored {
        top {VERSION BUSBITCHARS DIVIDERCHAR NAMESCASESENSITIVE}
        macro {CLASS FOREIGN SYMMETRY SITE PROPERTY}
        pin {SHAPE ANTENNA* PROPERTY TAPERRULE MUSTJOIN NETEXPR SUPPLYSENSITIVITY GROUNDSENSITIVITY}
        shapes {VIA CLASS WIDTH}
    }
    if {![dict exists $ignored $context]} { return 0 }
    foreach pattern [dict get $ignored $context] {
        if {[string match $pattern $key]} { return 1 }
    }
    return 0
}

proc read_abstract_lef {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set stack top
    set macros {}
    set size {}
    set origin {0 0}
    set pins {}
    set obs {}
    set number 0
    foreach line $lines {
        incr number
        set words [regexp -all -inline {[^\s;]+|;} [regsub {#.*} $line ""]]
        if {![llength $words]} continue
        lassign $words key name
        set context [lindex $stack end]
        set where "$file line $number: cannot read '[string trim $line]'"
        switch -- $context,$key {
            top,MACRO { lappend macros $name; lappend stack macro }
            top,UNITS - top,PROPERTYDEFINITIONS { lappend stack skip:$key }
            top,VIA { lappend stack skip:$name }
            top,END { if {$name ne "LIBRARY"} { fail $where } }
            macro,SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
            macro,ORIGIN { set origin [lrange $words 1 2] }
            macro,PIN {
                set pin $name
                dict set pins $pin {direction {} use {} shapes {}}
                lappend stack pin
            }
            macro,OBS { set pin ""; lappend stack shapes }
            pin,DIRECTION { dict set pins $pin direction $name }
            pin,USE { dict set pins $pin use $name }
            pin,PORT { lappend stack shapes }
            shapes,LAYER { set layer $name }
            shapes,RECT {
                set numbers [lrange $words [expr {$name eq "MASK" ? 3 : 1}] end-1]
                if {[llength $numbers] != 4 || ![info exists layer]} { fail $where }
                lassign $origin dx dy
                lassign [lmap value $numbers offset [list $dx $dy $dx $dy] {
                    expr {round(($value + $offset) * $::dbu)}
                }] x1 y1 x2 y2
                set rect [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                if {$pin eq ""} {
                    dict lappend obs $layer $rect
                } else {
                    dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end [list $layer {*}$rect]]
                }
            }
            macro,END - pin,END - shapes,END { set stack [lrange $stack 0 end-1] }
            default {
                if {[string match skip:* $context]} {
                    if {$key eq "END" && "skip:$name" eq $context} { set stack [lrange $stack 0 end-1] }
                } elseif {[lindex $words end] ne ";" || ![lef_ignored $context $key]} {
                    fail $where
                }
            }
        }
    }
    if {$stack ne "top"} { fail "$file ends inside [lindex $stack end]" }
    if {$size eq ""} { fail "$file has no macro size" }
    dict create macros $macros size $size pins $pins obs $obs
}

# rectangles as text, with the die edge that the first one touches
proc describe {rects width height} {
    if {![llength $rects]} { return "no shape" }
    lassign [lindex $rects 0] layer x1 y1 x2 y2
    set edge inside
    if {$x1 == 0} { set edge left } elseif {$x2 == $width} { set edge right } elseif {$y1 == 0} { set edge bottom } elseif {$y2 == $height} { set edge top }
    set text "$layer [um $x1] [um $y1] [um $x2] [um $y2] ($edge edge)"
    if {[llength $rects] > 1} { append text " and [expr {[llength $rects] - 1}] more" }
    return $text
}

# first point of the box that no rectangle covers, slab by slab in x
proc first_gap {box rects} {
    lassign $box bx1 by1 bx2 by2
    set xs [list $bx1 $bx2]
    foreach rect $rects {
        foreach x [list [lindex $rect 0] [lindex $rect 2]] {
            if {$x > $bx1 && $x < $bx2} { lappend xs $x }
        }
    }
    set xs [lsort -integer -unique $xs]
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect rx1 ry1 rx2 ry2
            if {$rx1 <= $x1 && $rx2 >= $x2} { lappend spans [list $ry1 $ry2] }
        }
        set y $by1
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $y} break
            set y [expr {max($y, [lindex $span 1])}]
        }
        if {$y < $by2} { return [list $x1 $y] }
    }
    return {}
}

# Liberty reader: a group is {type arguments attributes children}
proc liberty_next {} {
    set token [lindex $::liberty_tokens $::liberty_at]
    incr ::liberty_at
    return $token
}

proc liberty_body {} {
    set attributes [dict create]
    set children {}
    while {[set name [liberty_next]] ne "\}"} {
        set mark [liberty_next]
        if {$name in {"" "\{" ";"} || $mark ni {: (}} { error "cannot read '$name $mark'" }
        if {$mark eq ":"} {
            set value {}
            while {[set token [liberty_next]] ne ";"} {
                if {$token in {"" "\{" "\}"}} { error "no ';' after $name" }
                lappend value [string trim $token \"]
            }
            dict set attributes $name [join $value " "]
            continue
        }
        set arguments {}
        while {[set token [liberty_next]] ne ")"} {
            if {$token in {"" "\{" "\}" ";"}} { error "no ')' after $name" }
            if {$token ne ","} { lappend arguments [string trim $token \"] }
        }
        set after [lindex $::liberty_tokens $::liberty_at]
        if {$after eq "\{"} {
            incr ::liberty_at
            lappend children [list $name $arguments {*}[liberty_body]]
        } else {
            if {$after eq ";"} { incr ::liberty_at }
            dict set attributes $name $arguments
        }
    }
    return [list $attributes $children]
}

proc read_liberty_text {file} {
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\r?\n} $text " " text
    set ::liberty_tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
    set ::liberty_at 0
    if {[catch {
        set type [liberty_next]
        if {$type ne "library" || [liberty_next] ne "("} { error "no library group" }
        set name [liberty_next]
        if {[liberty_next] ne ")" || [liberty_next] ne "\{"} { error "no library group" }
        set library [list $type $name {*}[liberty_body]]
    } message]} {
        fail "$file: $message (token $::liberty_at)"
    }
    return $library
}

proc children {group type} {
    lmap child [lindex $group 3] { if {[lindex $child 0] ne $type} continue; set child }
}

proc attribute {group name {default ""}} {
    set attributes [lindex $group 2]
    if {[dict exists $attributes $name]} { return [dict get $attributes $name] }
    return $default
}

proc interpolate {index values x} {
    if {[llength $index] == 1} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
    set x1 [lindex $index $i]
    set x2 [lindex $index $i+1]
    set v1 [lindex $values $i]
    expr {$v1 + ($x - $x1) / ($x2 - $x1) * ([lindex $values $i+1] - $v1)}
}

# a table at a point of {variable value}, both in library units
proc table_value {table point} {
    set template [lindex $table 1 0]
    set rows [lmap row [attribute $table values] { split [string map {" " ""} $row] , }]
    if {$template eq "scalar"} { return [lindex $rows 0 0] }
    if {![dict exists $::templates $template]} { fail "$::lib: no template $template" }
    set axes {}
    foreach i {1 2} {
        set variable [attribute [dict get $::templates $template] variable_$i]
        if {$variable eq ""} break
        if {![dict exists $point $variable]} { fail "$::lib: template $template has the axis $variable, which the check does not evaluate" }
        set index [attribute $table index_$i [attribute [dict get $::templates $template] index_$i]]
        lappend axes [split [string map {" " ""} [lindex $index 0]] ,] [dict get $point $variable]
    }
    if {[attribute [dict get $::templates $template] variable_3] ne ""} { fail "$::lib: template $template has a third axis" }
    set shape [lmap {index x} $axes { llength $index }]
    if {[llength $shape] == 1} { set shape [linsert $shape 0 1] }
    if {[llength $rows] != [lindex $shape 0] || [llength [lsort -unique [lmap row $rows { llength $row }]]] != 1
            || [llength [lindex $rows 0]] != [lindex $shape 1]} {
        fail "$::lib: a $template table holds [llength $rows] rows of [lsort -unique [lmap row $rows { llength $row }]] values, its indices [join $shape " by "]"
    }
    foreach value [concat {*}$rows {*}[lmap {index x} $axes { set index }]] {
        if {![string is double -strict $value]} { fail "$::lib: a $template table holds '$value', no number" }
    }
    if {[llength $axes] == 2} { return [interpolate {*}$axes [lindex $rows 0]] }
    lassign $axes index1 x1 index2 x2
    interpolate $index1 [lmap row $rows { interpolate $index2 $row $x2 }] $x1
}

# design and constraints
read_corner_libraries [list $corner]
set block [read_layout $def]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc
source $set_rc_script
set_wire_rc -clock -layer $clock_wire_layer
read_spef $spef
suppress_message STA 1010

# Paths into the outputs get a group of their own, so that they cannot crowd
# the register endpoints out of a clock group's worst paths below.
group_path -name outputs -to [all_outputs]
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { fail "the session's time unit is not 1 ps" }
puts "abstract: $corner corner, [expr {$lef eq "" ? "no LEF" : $lef}], $lib, $sdc, $spef"

# LEF against the database
if {$lef ne ""} {
    set view [read_abstract_lef $lef]
    if {[dict get $view macros] ne $design} { fail "$lef holds the macros [dict get $view macros], not $design alone" }
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    set width [expr {[$die xMax] - $x0}]
    set height [expr {[$die yMax] - $y0}]
    lassign [lmap value [dict get $view size] { expr {round($value * $dbu)} }] lef_width lef_height
    if {$lef_width != $width || $lef_height != $height} {
        miss "lef: macro is [um $lef_width] x [um $lef_height] um, the die [um $width] x [um $height] um"
    }
    set pins [dict get $view pins]

    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { dict set supplies [$net getName] $net }
    }

    # signal pins
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        lappend ports $name
        if {[dict exists $supplies $name]} continue
        if {![dict exists $pins $name]} {
            miss "lef: port $name has no pin"
            continue
        }
        if {[dict get $pins $name direction] ne [$bterm getIoType]} {
            miss "lef: pin $name is [dict get $pins $name direction], the port [$bterm getIoType]"
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
                    [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
            }
        }
        set lef_shapes [lsort [dict get $pins $name shapes]]
        if {$lef_shapes ne [lsort $shapes]} {
            miss "lef: pin $name is [describe $lef_shapes $lef_width $lef_height], the port [describe [lsort $shapes] $width $height]"
        }
    }
    foreach name [dict keys $pins] {
        if {$name ni $ports && ![dict exists $supplies $name]} { miss "lef: pin $name is no port of the database" }
    }

    # supply pins on the straps
    dict for {name net} $supplies {
        if {![dict exists $pins $name]} {
            miss "lef: supply $name has no pin"
            continue
        }
        if {[dict get $pins $name use] ne [$net getSigType]} {
            miss "lef: pin $name is used as [dict get $pins $name use], the net is [$net getSigType]"
        }
        set straps {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $top_supply_layers} continue
                lappend straps [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
                    [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
            }
        }
        set straps [lsort $straps]
        set lef_straps [lsort [lmap shape [dict get $pins $name shapes] {
            if {[lindex $shape 0] ni $top_supply_layers} continue; set shape }]]
        if {![llength $straps]} { miss "lef: the database has no $name strap on $top_supply_layers" }
        if {$lef_straps ne $straps} {
            set extra [lmap shape $lef_straps { if {$shape in $straps} continue; set shape }]
            set lost [lmap shape $straps { if {$shape in $lef_straps} continue; set shape }]
            miss "lef: $name has [llength $lef_straps] shapes on $top_supply_layers, the database [llength $straps] straps\
                ([llength $lost] not in the LEF, such as [describe $lost $width $height]; [llength $extra] not in the database)"
        }
    }

    # obstructions: the layer's OBS and pin shapes together hold the core
    set core [$block getCoreArea]
    set core_box [list [expr {[$core xMin] - $x0}] [expr {[$core yMin] - $y0}] [expr {[$core xMax] - $x0}] [expr {[$core yMax] - $y0}]]
    foreach layer $obstructed_layers {
        set rects {}
        if {[dict exists $view obs $layer]} { set rects [dict get $view obs $layer] }
        dict for {name pin} $pins {
            foreach shape [dict get $pin shapes] {
                if {[lindex $shape 0] eq $layer} { lappend rects [lrange $shape 1 end] }
            }
        }
        set gap [first_gap $core_box $rects]
        if {[llength $gap]} { miss "lef: $layer obstructions leave the core open at ([um [lindex $gap 0]], [um [lindex $gap 1]]) um" }
    }
    puts [format "lef: %d pins, %d supplies, obstructions on %s" [dict size $pins] [dict size $supplies] $obstructed_layers]
}

# Liberty model
set library [read_liberty_text $lib]
set time_unit [attribute $library time_unit]
set cap_unit [attribute $library capacitive_load_unit]
if {![regexp {^([0-9.]+)(ps|ns)$} $time_unit -> count unit]} { fail "$lib: time unit '$time_unit'" }
set time_ps [expr {$count * ($unit eq "ns" ? 1000.0 : 1.0)}]
lassign $cap_unit count unit
set unit [string tolower $unit]
if {$unit ni {ff pf}} { fail "$lib: capacitance unit '$cap_unit'" }
set cap_ff [expr {$count * ($unit eq "pf" ? 1000.0 : 1.0)}]
set templates {}
foreach template [children $library lu_table_template] { dict set templates [lindex $template 1 0] $template }
set cells [lmap cell [children $library cell] { if {[lindex $cell 1 0] ne $design} continue; set cell }]
if {[llength $cells] != 1} { fail "$lib has no single cell $design" }
set cell [lindex $cells 0]
set lib_pins [children $cell pin]
foreach bus [children $cell bus] { lappend lib_pins {*}[children $bus pin] }
set lib_supplies [lmap pin [children $cell pg_pin] { lindex $pin 1 0 }]

# ports and clocks of the flat design
set clock_ports {}
foreach clock [all_clocks] {
    if {[$clock time rise] != 0} { fail "clock [get_name $clock] does not rise at 0" }
    foreach source [$clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$bterm getName] ni $lib_supplies} { miss "lib: supply [$bterm getName] has no pg_pin" }
        continue
    }
    dict set directions [$bterm getName] [string tolower [$bterm getIoType]]
}

# A timer puts the constraints' cell-delay derates on the model's delay arcs
# as well, and the writer leaves them out of those arcs, so the tables are read
# with them. Only global derates can be followed.
set derates {early 1.0 late 1.0}
set in [open $sdc]
set text [string map [list \\\n " "] [read $in]]
close $in
foreach line [split $text \n] {
    if {![regexp {^\s*set_timing_derate\s+([^\[]*)(\[.*\])?\s*$} $line -> rest objects]} continue
    if {$objects ne ""} {
        if {![regexp {^\[\s*get_lib_cells\s+\{?([^\]\}]+)\}?\s*\]$} $objects -> cells]} { fail "$sdc: cannot follow '$line'" }
        foreach cell $cells {
            if {[string match [lindex [split $cell /] end] $design]} { fail "$sdc: cannot follow a derate of the model's cell: $line" }
        }
        continue
    }
    set words [regexp -all -inline {\S+} $rest]
    set factor [lindex $words end]
    set options [lrange $words 0 end-1]
    set side [lsearch -inline -regexp $options {^-(early|late)$}]
    if {$side eq "" || ![string is double -strict $factor]
            || [llength [lsearch -all -inline -not -regexp $options {^-(early|late|cell_delay|net_delay)$}]]} {
        fail "$sdc: cannot follow '$line'"
    }
    if {"-cell_delay" in $options || "-net_delay" ni $options} { dict set derates [string range $side 1 end] $factor }
}
puts "derates on the model's delay arcs: $derates"

# model arcs, each {key table kind from from_rf name rf side} with the key port|source|arc|rf
set check_kinds {setup_rising {setup ^} setup_falling {setup v} recovery_rising {setup ^} recovery_falling {setup v}
    hold_rising {hold ^} hold_falling {hold v} removal_rising {hold ^} removal_falling {hold v}
    rising_edge {delay ^} falling_edge {delay v} combinational {delay through}}
set model_arcs {}
set seen {}
foreach pin $lib_pins {
    set name [lindex $pin 1 0]
    dict set seen $name 1
    if {![dict exists $directions $name]} {
        miss "lib: pin $name is no port of the database"
        continue
    }
    if {[attribute $pin direction] ne [dict get $directions $name]} {
        miss "lib: pin $name is [attribute $pin direction], the port [dict get $directions $name]"
    }
    if {([attribute $pin clock false] eq "true") != [dict exists $clock_ports $name]} {
        miss "lib: pin $name has clock : [attribute $pin clock false], which the constraints do not match"
    }
    foreach timing [children $pin timing] {
        set type [attribute $timing timing_type combinational]
        set from [attribute $timing related_pin]
        if {$type in {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} continue
        if {![dict exists $check_kinds $type]} {
            miss "lib: $name has a $type arc from $from, which the check does not compare"
            continue
        }
        lassign [dict get $check_kinds $type] arc edge
        if {[dict exists $clock_ports $from] == ($edge eq "through")} {
            miss "lib: $name has a $type arc from $from, which is [expr {$edge eq "through" ? "a" : "no"}] clock port"
            continue
        }
        set sense [attribute $timing timing_sense positive_unate]
        if {$edge eq "through" && $sense ni {positive_unate negative_unate}} {
            miss "lib: $name has a $sense arc from $from, whose input edge the check cannot tell"
            continue
        }
        set source [expr {$edge eq "through" ? $from : [dict get $clock_ports $from]}]
        set side [expr {$arc eq "hold" ? "min" : "max"}]
        set tables [expr {$arc eq "delay" ? {cell_rise rise cell_fall fall} : {rise_constraint rise fall_constraint fall}}]
        foreach {table_type rf} $tables {
            if {$edge eq "through"} {
                set from_rf [expr {($sense eq "positive_unate") == ($rf eq "rise") ? "rise" : "fall"}]
            } else {
                set from_rf [expr {$edge eq "v" ? "fall" : "rise"}]
            }
            foreach table [children $timing $table_type] {
                lappend model_arcs [list "$name|$source|$arc $edge|$rf" $table $arc $from $from_rf $name $rf $side]
            }
        }
    }
}
foreach name [dict keys $directions] {
    if {![dict exists $seen $name]} { miss "lib: port $name has no pin" }
}

# A figure that the session cannot give comes back empty or infinite, and it
# must stop the check rather than enter a comparison.
proc number {value what} {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e12} { fail "$what is '$value', no number" }
    return $value
}

proc port_slew {name rf side} {
    number [get_property [sta::get_port_pin [get_ports $name]] slew_${side}_$rf] "slew_${side}_$rf of port $name"
}

proc port_load {name} {
    set port [get_ports $name]
    number [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}] "load of port $name"
}

# model arcs at the session's port slews and loads
proc model_values {} {
    set model {}
    foreach arc $::model_arcs {
        lassign $arc key table kind from from_rf name rf side
        if {$kind eq "delay"} {
            set point [list input_net_transition [expr {[port_slew $from $from_rf max] / $::time_ps}] \
                total_output_net_capacitance [expr {[port_load $name] / $::cap_ff}]]
        } else {
            set point [list related_pin_transition [expr {[port_slew $from $from_rf $side] / $::time_ps}] \
                constrained_pin_transition [expr {[port_slew $name $rf $side] / $::time_ps}]]
        }
        dict lappend model $key [expr {[table_value $table $point] * $::time_ps}]
    }

    # A timer takes the largest of several arcs for late paths and the smallest
    # for early ones, so the two clock-to-output groups are read that way.
    set expected {}
    dict for {key values} $model {
        lassign [split $key |] name source arc rf
        lassign $arc kind edge
        if {$kind eq "delay"} {
            dict set expected "$name|$source|late $edge|$rf" [expr {[dict get $::derates late] * [tcl::mathfunc::max {*}$values]}]
            dict set expected "$name|$source|early $edge|$rf" [expr {[dict get $::derates early] * [tcl::mathfunc::min {*}$values]}]
        } else {
            dict set expected $key [tcl::mathfunc::max {*}$values]
        }
    }
    return $expected
}

set port_arcs {}
foreach arc $model_arcs {
    lassign $arc key table kind from from_rf name
    dict lappend port_arcs $name [expr {$kind eq "delay" ? ([dict exists $clock_ports $from] ? "late" : "through") : $kind}]
}
dict for {name direction} $directions {
    if {[dict exists $clock_ports $name]} continue
    set arcs [expr {[dict exists $port_arcs $name] ? [dict get $port_arcs $name] : {}}]
    if {$direction eq "input" && "setup" ni $arcs} { miss "lib: input $name has no setup arc" }
    if {$direction eq "output" && "late" ni $arcs} { miss "lib: output $name has no clock-to-output arc" }
}

# arrival at each load of every input port less that at the port, as {port|rf|side {values}}
proc port_wires {} {
    set wires {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set loads {}
        foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
        }
        if {![llength $loads]} { fail "port $name drives no pin" }
        foreach side {max min} {
            foreach rf {rise fall} {
                set at [number [get_property $pin arrival_${side}_$rf] "arrival_${side}_$rf of port $name"]
                dict set wires $name|$rf|$side [lmap load $loads {
                    expr {[number [get_property $load arrival_${side}_$rf] "arrival_${side}_$rf of [get_full_name $load]"] - $at}
                }]
            }
        }
    }
    return $wires
}

# The timer puts a driving cell's load-dependent delay on the wire arcs from
# its port. What those arcs gained over the first point is taken off every
# path from a driven port, since the top level times that delay on its own nets.
set drive_delays {}
proc drive_delay {path} {
    set pin [$path pin]
    if {![$pin is_top_level_port] || ![dict size $::drive_delays]} { return 0.0 }
    set name [get_full_name $pin]
    if {![regexp {^\d+ \S+ ([\^v])(min|max) } [$path tag] -> mark side]} { fail "cannot read the tag '[$path tag]' of a path from $name" }
    set key $name|[expr {$mark eq "^" ? "rise" : "fall"}]|$side
    if {![dict exists $::drive_delays $key]} { fail "no drive delay for $key" }
    dict get $::drive_delays $key
}

proc clock_drive_delay {clock rf side} {
    if {![dict size $::drive_delays]} { return 0.0 }
    set key [get_full_name [lindex [$clock sources] 0]]|$rf|$side
    if {![dict exists $::drive_delays $key]} { fail "no drive delay for $key" }
    dict get $::drive_delays $key
}

# flat timing: worst requirement of each input, clock-to-output of each output
proc keep {key value detail worst} {
    upvar #0 flat flat
    if {![dict exists $flat $key] || [tcl::mathfunc::$worst $value [lindex [dict get $flat $key] 0]] == $value} {
        dict set flat $key [list $value $detail]
    }
}

proc flat_values {} {
    set ::flat {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {[dict exists $::clock_ports $name]} continue
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 16 -endpoint_path_count 1] {
                set endpoint [get_full_name [$end pin]]
                if {[$end is_output_delay]} continue
                set capture [$end target_clk_path]
                if {$capture eq "NULL"} {
                    miss "flat: $name to $endpoint has no capture clock"
                    continue
                }
                set path [$end path]
                set start [$path start_path]
                set data [expr {([$path arrival] - [$start arrival]) * 1e12 - [drive_delay $start]}]
                set latency [expr {[$capture arrival] * 1e12 - [drive_delay [$capture start_path]]}]
                if {[$end min_max] eq "max"} {
                    set arc setup
                    set value [expr {$data - $latency + [$end margin] * 1e12}]
                } else {
                    set arc hold
                    set value [expr {$latency - $data + [$end margin] * 1e12}]
                }
                keep "$name|[get_name [$end target_clk]]|$arc [[$end target_clk_edge] transition]|$rf" $value $endpoint max
            }
        }
    }

    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            foreach edge {rise fall} {
                foreach rf {rise fall} {
                    foreach end [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay min_max \
                            -group_path_count 16 -endpoint_path_count 16] {
                        set path [$end path]
                        set start [$path start_path]
                        set arc [expr {[$end min_max] eq "max" ? "late" : "early"}]
                        set worst [expr {$arc eq "late" ? "max" : "min"}]
                        if {[[$start pin] is_top_level_port]} {
                            set delay [expr {([$path arrival] - [$start arrival]) * 1e12 - [drive_delay $start]}]
                            keep "$name|[get_full_name [$start pin]]|$arc through|$rf" $delay [get_full_name [$start pin]] $worst
                        } else {
                            set mark [expr {$edge eq "rise" ? "^" : "v"}]
                            set delay [expr {[$end data_arrival_time] * 1e12 - [clock_drive_delay $clock $edge [$end min_max]]}]
                            keep "$name|[get_name $clock]|$arc $mark|$rf" $delay [get_full_name [$start pin]] $worst
                        }
                    }
                }
            }
        }
    }
    return $::flat
}

# model against flat timing, arc by arc, with the worst of each port group printed
proc compare {point expected flat} {
    set where [expr {$point eq "first" ? "" : " at the $point point"}]
    set summary {}
    set largest {}
    set relative {}
    foreach key [lsort -unique [concat [dict keys $expected] [dict keys $flat]]] {
        lassign [split $key |] name clock arc rf
        lassign $arc kind edge
        set falling [expr {$edge eq "v" ? " falling" : ""}]
        if {$kind in {setup hold}} {
            set label "$name $kind to $clock$falling (data $rf)"
        } elseif {$edge eq "through"} {
            set label "$name $kind delay from $clock (output $rf)"
        } else {
            set label "$name $kind clock-to-output from $clock$falling (output $rf)"
        }
        if {![dict exists $expected $key]} {
            lassign [dict get $flat $key] value detail
            miss [format "lib: no %s arc%s, flat %.1f ps through %s" $label $where $value $detail]
            continue
        }
        if {![dict exists $flat $key]} {
            miss [format "lib: %s arc of %.1f ps%s, flat timing has no such path" $label [dict get $expected $key] $where]
            continue
        }
        set value [dict get $expected $key]
        lassign [dict get $flat $key] reference detail
        set difference [expr {$value - $reference}]
        set limit [expr {max($::limit_ps, $::limit_pct / 100.0 * abs($reference))}]
        if {abs($difference) > $limit} {
            miss [format "lib: %s%s is %.1f ps in the model, %.1f ps flat through %s (%+.1f ps, limit %.1f)" \
                $label $where $value $reference $detail $difference $limit]
        }
        set group "[regsub {\[\d+\]$} $name ""] $clock $kind"
        dict lappend summary $group [list $difference $name $rf $value $reference]
        set row [list $difference $reference $label]
        if {![llength $largest] || abs($difference) > abs([lindex $largest 0])} { set largest $row }
        if {abs($reference) >= $::relative_floor_ps
                && (![llength $relative] || abs($difference / $reference) > abs([lindex $relative 0] / [lindex $relative 1]))} {
            set relative $row
        }
    }

    puts [format "%-14s %-9s %-6s %5s  %9s %9s %9s  %s" group from arc ports model flat "model-flat" worst]
    dict for {group rows} $summary {
        set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows { linsert $row 0 [expr {abs([lindex $row 0])}] }]] 0]
        lassign $worst size difference name rf value reference
        set ports [llength [lsort -unique [lmap row $rows { lindex $row 1 }]]]
        puts [format "%-14s %-9s %-6s %5d  %9.1f %9.1f %+9.1f  %s (%s)" {*}$group $ports $value $reference $difference $name $rf]
    }
    if {![llength $largest]} { fail "no arc compared at the $point point" }
    lassign $largest difference reference label
    puts [format "largest difference at the %s point, %s corner: %+.1f ps on an arc of %.1f ps (%+.1f%%), %s" \
        $point $::corner $difference $reference [expr {100.0 * $difference / max(abs($reference), 1e-3)}] $label]
    if {[llength $relative]} {
        lassign $relative difference reference label
        puts [format "largest relative difference at the %s point, %s corner: %+.1f%% (%+.1f ps on %.1f ps), %s, of the arcs of %.0f ps or more" \
            $point $::corner [expr {100.0 * $difference / abs($reference)}] $difference $reference $label $::relative_floor_ps]
    }
}

# first point: ideal inputs and the loads of the model constraints
set relative_floor_ps 20.0
set first_wires [port_wires]
set expected [model_values]
puts "first point: input slews 0 ps, output loads [lsort -real -unique [lmap port [all_outputs] { format %.1f [port_load [get_full_name $port]] }]] fF"
compare first $expected [flat_values]

# second point: the port limits' drivers and a 10 fF load
set data_driver BUFx2_ASAP7_75t_R
set clock_driver BUFx4_ASAP7_75t_R
set second_load_ff 10.0
foreach cell [list $data_driver $clock_driver] {
    if {![llength [get_lib_cells -quiet */$cell]]} { fail "no library cell $cell at the $corner corner" }
}
set data_inputs [lmap name [dict keys $directions] {
    if {[dict get $directions $name] ne "input" || [dict exists $clock_ports $name]} continue; set name }]
set_driving_cell -lib_cell $data_driver -pin Y [get_ports $data_inputs]
set_driving_cell -lib_cell $clock_driver -pin Y [get_ports [dict keys $clock_ports]]
set_load $second_load_ff [all_outputs]
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {abs([port_load $name] - $second_load_ff) > 1e-3} { fail "port $name has a load of [port_load $name] fF, not $second_load_ff" }
}

# the drive delay is what the wires gained, the same at every load of a port
dict for {key wires} [port_wires] {
    set gains [lmap after $wires before [dict get $first_wires $key] { expr {$after - $before} }]
    if {[tcl::mathfunc::max {*}$gains] - [tcl::mathfunc::min {*}$gains] > 0.05} { fail "drive delay of $key differs between its loads: $gains" }
    dict set drive_delays $key [lindex $gains 0]
}

puts "second point: input slews of the drivers at the ports, output loads $second_load_ff fF"
puts [format "%-14s %-18s %5s  %13s %13s  %s" group driver ports "rise (ps)" "fall (ps)" "drive delay (ps)"]
set slews {}
foreach name [concat [dict keys $clock_ports] $data_inputs] {
    set driver [expr {[dict exists $clock_ports $name] ? $clock_driver : $data_driver}]
    set rise [port_slew $name rise max]
    set fall [port_slew $name fall max]
    if {$rise <= 0 || $fall <= 0} { fail "port $name has a slew of $rise / $fall ps under $driver" }
    dict lappend slews "[regsub {\[\d+\]$} $name ""] $driver" [list $rise $fall [dict get $drive_delays $name|rise|max] [dict get $drive_delays $name|fall|max]]
}
dict for {group rows} $slews {
    set range {}
    foreach column {0 1 2} {
        set values [lmap row $rows { lindex $row $column }]
        if {$column == 2} { lappend values {*}[lmap row $rows { lindex $row 3 }] }
        set low [format %.1f [tcl::mathfunc::min {*}$values]]
        set high [format %.1f [tcl::mathfunc::max {*}$values]]
        lappend range [expr {$low eq $high ? $low : "$low to $high"}]
    }
    puts [format "%-14s %-18s %5d  %13s %13s  %s" {*}$group [llength $rows] {*}$range]
}
set expected [model_values]
compare second $expected [flat_values]

if {$misses} { fail "$misses disagreement[expr {$misses == 1 ? "" : "s"}] between the abstract views and the routed block at the $corner corner" }
puts "ok   abstract views, $corner corner"
