# The tree builder spends skew on data paths unless it is bounded.
set ::tool_args(clock_tree_synthesis) {-max_skew 30}
