source [file dirname [info script]]/layout_common.tcl

set out [env_or NETLIST_OUT ""]
if {$out eq ""} { fail "NETLIST_OUT is not set" }
set def [layout_def]
set block [read_layout $def]

# cells without logic stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $out

# the macro's model comes from the simulation models
set libraries [open [file rootname $out].libs w]
puts $libraries [join [lsearch -all -inline -not -exact $libs(slow) $macro_lib] \n]
close $libraries
puts "netlist: $def written as $out"
