# laypnr, before the clock trees are built

# The whole skew stays under 0.4 ns with the reserve for routing; at 0.3 ns that reserve alone takes up the limit.
lappend cts_options -max_skew 0.4
