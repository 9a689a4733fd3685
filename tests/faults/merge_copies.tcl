source scripts/layout_common.tcl

set def $layout_dir/final.def
set block [read_layout $def]

# net before any buffers, so that repair and tree buffers do not hide a shared source
proc source_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $net
}

# registers named in the duplication table (Register duplication, Duplicated registers)
set duplicated {^(coarse_valid|u_rotator\.lane\[[01]\]\.(index_for_|swap_for_|quadrant_1|fraction_1|quadrant_for_sine|sine_flip_for_base|(cosine|sine)_for_[iq]|in_[iq]_for_)|u_coarse\.lane\[[01]\]\.(in_[iq]_for_|(cosine|sine)_for_[iq])|u_smoother\.(operand_[ab]|product\[47\]|product_sign|direct|used_next|used_far|continuous|carry_valid)|u_delay\.read_bank_late|u_input\.read_pointer|u_pilot\.(iteration|y\[25\]|y_sign|sum_i\[23\]|sum_i_sign)|u_interp\.index_(early|late)|u_slip\.corrected_(early|late)_2)}

# name of the register as first written, and the bit that a copy holds
proc original {name} {
    regexp {^(.*\.)?([^.]+)$} $name -> path leaf
    regsub {\$_.*$} $leaf "" leaf
    set indices [regexp -all -inline {[0-9]+} [join [regexp -all -inline {\[[0-9]+\]} $leaf] ""]]
    regsub -all {\[[0-9]+\]} $leaf "" base
    regsub {_copy$} $base "" base
    regsub {^index_for_(cosine|sine)_(below|above)$} $base index_1 base
    regsub {^swap_for_(cosine|sine)$} $base quadrant_1 base
    regsub {^sine_flip_for_base$} $base quadrant_for_sine base
    regsub {^(product|y|sum_i)_sign$} $base {\1} base
    regsub {^iteration_for_[xy]$} $base iteration base
    if {[string match u_coarse.* $path]} { regsub {^in_([iq])_for_(cosine|sine)$} $base {in_\1_1} base }
    if {$base in {product y sum_i direct used_next used_far continuous carry_valid}} {
        set bit 0
    } elseif {[llength $indices]} {
        set bit [lindex $indices end]
    } else {
        set bit 0
    }
    list $path$base $bit
}

# Copies without an enable load the same net on the same clock. An enabled
# copy holds its own output in its data mux, so for the enabled registers of
# the smoother, the pilot estimator, the input stage and the coarse inputs
# the name and bit decide instead.
set enabled {^(u_smoother\.|u_input\.|u_pilot\.|u_coarse\.lane\[[01]\]\.in_[iq]_1$)}
set groups [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![is_register $inst] || ![regexp $duplicated $name]} continue
    set data [$inst findITerm D]
    set clock [$inst findITerm CLK]
    if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [original $name] base bit
    set value [expr {[regexp $enabled $base] ? $bit : [[source_net [$data getNet]] getName]}]
    dict lappend groups [list $base $value [[source_net [$clock getNet]] getName]] $inst
}

# every load of a copy, its scan neighbour aside, moves to the first register of its group
set merged 0
set moved 0
dict for {key insts} $groups {
    if {[llength $insts] < 2} continue
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    set kept [[lindex $insts 0] findITerm QN]
    foreach copy [lrange $insts 1 end] {
        set from [[$copy findITerm QN] getNet]
        if {$from eq "NULL"} continue
        foreach sink [$from getITerms] {
            if {![$sink isInputSignal] || [[$sink getMTerm] getName] eq "SI"} continue
            $sink disconnect
            $sink connect [$kept getNet]
            incr moved
        }
        incr merged
    }
}
puts "merge_copies: loads of $merged register copies moved to their originals ($moved pins)"
write_def $def
