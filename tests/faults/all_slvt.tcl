source scripts/layout_common.tcl

set def $layout_dir/final.def
set block [read_layout $def]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} continue
    set master [$db findMaster $faster]
    if {$master eq "NULL"} { fail "no SLVT master for $name" }
    $inst swapMaster $master
    incr swapped
}
puts "all_slvt: $swapped cells switched to SLVT"
write_def $def
