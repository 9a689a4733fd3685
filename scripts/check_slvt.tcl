source [file dirname [info script]]/layout_common.tcl

set limit_pct [env_or SLVT_LIMIT_PCT 28]
set def [layout_def]
set block [read_layout $def]

# placed cells: no macro, tap, fill or decap
set cells 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    incr cells
    if {$flavor eq "SL"} { incr slvt }
}
if {[llength $unknown]} { fail "cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]" }
if {$cells == 0} { fail "no placed cells in $def" }

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d placed cells (%.2f%%) in %s, limit %s%%" $slvt $cells $share $def $limit_pct]
if {$share > $limit_pct} { fail [format "SLVT share %.2f%% is over %s%%" $share $limit_pct] }
puts "ok   slvt share"
