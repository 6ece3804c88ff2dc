# evens out the tree on the global routes, judged by skew alone
repair_clock_tree -no_timing
