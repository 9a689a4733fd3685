source scripts/layout_common.tcl

set db_file $layout_dir/final.odb
require $db_file
read_db $db_file
set block [ord::get_db_block]

# an unused NAND2 of cluster r1c3 loses its don't-touch
set name spare_r1c3_nand2_1
set inst [$block findInst $name]
if {$inst eq "NULL"} { fail "no $name in $db_file" }
if {![$inst isDoNotTouch]} { fail "$name is not don't-touch in $db_file" }
$inst setDoNotTouch 0
puts "spare_released: $name released from don't-touch"
write_db $db_file
