set top cru
set out build/synth
set sdc constraints/cru_flow.sdc
set platform $env(FLOW_HOME)/platforms/asap7
set params {}
set macro fakeram_256x64
set leak_price 0.2
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top { set top [lindex $argv [incr i]] }
    -out { set out [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -platform { set platform [lindex $argv [incr i]] }
    -param { lappend params [lindex $argv [incr i]] }
    -macro { set macro [lindex $argv [incr i]] }
    -leak_price { set leak_price [lindex $argv [incr i]] }
    default { lappend sources $word }
  }
}
file mkdir $out

set_thread_count 8

# slow corner, the macro last because the first library sets the units
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/$macro.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro.lef
flow_source $platform/setRC.tcl

# the platform's own bars, then every flop without a rising-edge scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx2_ASAP7_75t_L

# flops stay LVT, as their scan twins will be
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Five times the default price on the leakiest twin of each cell holds SLVT
# near 7% of the cells, which leaves the layout's repair room under 28%.
set_layout_estimate -figures [list leak_price $leak_price]

# lane copies and synchronizer stages stay as written, holding their own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach param $params { lappend rtl_options -parameter $param }
read_rtl {*}$rtl_options {*}$sources

link_design $top

# clock gates of the source stay, also one that is always open
set source_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $source_gates]} { set_dont_touch $source_gates }

# scan output gates stay, with their tied inputs, for the layout to stitch
set scan_gates [get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_L"]
if {[llength $scan_gates]} { set_dont_touch $scan_gates }

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival. Synthesis adds its
# own guess of the tree to port paths unless a latency is given, so give 0.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out/stages
report_results
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_cell_usage -flat > $out/cell_usage.txt

# cell counts
set cells 0
set flops 0
set macros 0
set clock_gates 0
set buffers 0
set inverters 0
set area 0.0
set macro_area 0.0
array set vt_cells {L 0 R 0 SL 0}
array set vt_area {L 0.0 R 0.0 SL 0.0}
array set unit_flops {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[regexp {^(DFF|SDF)} $ref]} {
    incr flops
    set name [get_full_name $cell]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    if {![info exists unit_flops($unit)]} { set unit_flops($unit) 0 }
    incr unit_flops($unit)
  } elseif {[regexp {^ICG} $ref]} {
    incr clock_gates
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
    incr vt_cells($vt)
    set vt_area($vt) [expr {$vt_area($vt) + $cell_area}]
  }
}
set standard [expr {$cells - $macros}]
set report [open $out/cells.txt w]
puts $report [format "%-28s %10d" cells $cells]
puts $report [format "%-28s %10d" "standard cells" $standard]
puts $report [format "%-28s %10d" flops $flops]
puts $report [format "%-28s %10d" "clock gates" $clock_gates]
puts $report [format "%-28s %10d" macros $macros]
puts $report [format "%-28s %10d" buffers $buffers]
puts $report [format "%-28s %10d" inverters $inverters]
puts $report [format "%-28s %10d" combinational [expr {$standard - $flops - $clock_gates}]]
puts $report [format "%-28s %10.1f" "area um2" $area]
puts $report [format "%-28s %10.1f" "standard-cell area um2" [expr {$area - $macro_area}]]
puts $report [format "%-28s %10.1f" "macro area um2" $macro_area]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $report [format "%-28s %10d %6.1f%% %10.1f um2" "$name cells" $vt_cells($vt) \
    [expr {100.0 * $vt_cells($vt) / max($standard, 1)}] $vt_area($vt)]
}
puts $report ""
puts $report "flops by unit"
foreach unit [lsort [array names unit_flops]] {
  puts $report [format "  %-26s %10d" $unit $unit_flops($unit)]
}
close $report
