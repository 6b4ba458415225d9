# Evens out the standing clock trees by skew alone, within the tree builder's own bound.
repair_clock_tree -no_timing -max_skew 0.3
