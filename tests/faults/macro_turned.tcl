source scripts/layout_common.tcl

set def [env_or CHECK_PLACE_DEF $layout_dir/place.def]
set block [read_layout $def]

# the west-most macro of the south row faces west (MY); turn it to R0
set first ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    lassign [$inst getLocation] x y
    if {$first eq "" || $y < [lindex $first 2] || ($y == [lindex $first 2] && $x < [lindex $first 1])} {
        set first [list $inst $x $y]
    }
}
if {$first eq ""} { fail "no $macro_master in $def" }
set inst [lindex $first 0]
if {[$inst getOrient] ne "MY"} { fail "[$inst getName] is [$inst getOrient], not MY" }
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [lindex $first 1] [lindex $first 2]
$inst setPlacementStatus $status
puts "macro_turned: [string map {\\ ""} [$inst getName]] turned from MY to R0"
write_def $def
