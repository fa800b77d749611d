# The router's own commands, under the names that the layout scripts use

# Detailed routing on until no marker is left or the count stops falling;
# gives the markers left
proc route_to_clean {} {
  finish_route
}

proc wiring_faults {} {
  check_wiring
}

proc repair_extracted_timing {args} {
  global hold_repair_misses_only
  if {[info exists hold_repair_misses_only] && $hold_repair_misses_only} {
    lappend args -hold_args -hold_missed_only
  }
  repair_routed_timing {*}$args
}

# Hold repair also pads ends that meet the margin narrowly, unless a level
# asks it to repair only the ends that miss
proc repair_hold {margin} {
  global hold_repair_misses_only
  if {[info exists hold_repair_misses_only] && $hold_repair_misses_only} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  } else {
    repair_timing -hold -hold_margin $margin
  }
}

# Edits of a routed design: the router records the nets that the edits touch,
# then routes and extracts them again
proc track_edits {} {
  follow_edits
}

proc reroute_edits {rules bottom_layer top_layer} {
  follow_edits -detailed -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

proc read_extraction_rules {file} {
  set_extraction_rules_file $file
}

proc write_failing_ends {file} {
  report_failing_paths -format tsv -max_count 40 -file $file
}

proc report_route_demand {file} {
  check_routability -report_file $file
}

# Extraction for the timer alone, which keeps the database's wires as they are
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# The tree builder of the router takes a bound on skew, which it would
# otherwise spend on timing
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Evens out a standing tree, such as one whose sinks were moved after it was
# built. A round stands if it lowers the skew and breaks no check that was
# met.
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -judge_by skew
}
