# The tree builder spends skew on data paths unless it is bounded.
set ::tool_args(clock_tree_synthesis) {-max_skew 30}

# The partition's abstract keeps its real shapes within 1 um of its edge, where the
# top's wires meet its pins, and closes every used layer beyond. Its shapes grow by one
# spacing to merge, not ten: merged across a scan chain's two pins, they made one wide
# M5 shape beside a pin, which the top's router read as a spacing fault.
set ::tool_args(write_abstract_lef) {-edge_detail 1.0 -bloat_factor 1}

# Hold repair that keeps no slack in hand at ends that already meet the margin.
set ::tool_args(repair_timing_missed_only) {-hold_missed_only}
