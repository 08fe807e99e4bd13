# the router balances the tree to this skew, and spends no more of it on data paths
set ::tool_options(clock_tree) {-max_skew 0.30}
