# The tree builder spends skew on data paths unless it is bounded.
set ::tool_args(clock_tree_synthesis) {-max_skew 30}

# The partition's abstract keeps its real shapes within 1 um of its edge, where the
# top's wires meet its pins, and closes every used layer beyond.
set ::tool_args(write_abstract_lef) {-edge_detail 1.0}

# Hold repair that keeps no slack in hand at ends that already meet the margin.
set ::tool_args(repair_timing_missed_only) {-hold_missed_only}
