# laypnr's own commands and options, called by the layout scripts in flow/ under plain names

# the tree builder spends skew on timing unless it is bounded
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

proc keep_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

# the tree is balanced on placement estimates; this evens it out again on the global routes
proc balance_clock_tree {max_skew} {
  repair_clock_tree -no_timing -judge_by skew -max_skew $max_skew
}

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

proc write_failing_paths {file} {
  report_failing_paths -format tsv -max_count 40 -file $file
}

# repair on extracted wires, with the new and changed nets routed again
proc repair_routed_design {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

proc count_route_violations {file} {
  detailed_route -check_only -output_drc $file
}
