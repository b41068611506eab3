# options of the place-and-route tool that OpenROAD itself does not have; the layout
# scripts reach them only through these procedures

proc use_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}

proc clock_tree_bounds {skew slew} {
    return [list -max_skew $skew -max_slew $slew -no_gate_clones]
}

proc hold_repair_scope {} {
    return [list -hold_missed_only]
}
