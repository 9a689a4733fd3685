source scripts/layout_common.tcl

set def $layout_dir/final.def
set block [read_layout $def]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# a NAND2 of cluster r1c3 goes 12 um east, out of its cluster, and stays fixed
set name spare_r1c3_nand2_0
set inst [$block findInst $name]
if {$inst eq "NULL"} { fail "no $name in $def" }
lassign [$inst getLocation] x y
set moved [expr {$x + (12 * $dbu / $site) * $site}]
$inst setPlacementStatus PLACED
$inst setLocation $moved $y
$inst setPlacementStatus FIRM
puts [format "spare_moved: %s moved from x %.3f to %.3f um" $name [expr {$x / double($dbu)}] [expr {$moved / double($dbu)}]]
write_def $def
