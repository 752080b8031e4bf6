# Router options beyond OpenROAD's

# Bound the skew, which the router's tree builder otherwise spends on data paths
set clock_tree_options {-max_skew 20}
