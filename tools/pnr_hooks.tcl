# laypnr's repair also buffers against crosstalk, which no limit asks for
proc pnr_hook_setup {} {
    set_signoff_parts -noise_cures 0
    set_extraction_rules_file $::rc_rules
}

# the tree builder spends skew on timing unless a limit bounds it
set pnr_args(clock_tree_synthesis) {-max_skew 30}
