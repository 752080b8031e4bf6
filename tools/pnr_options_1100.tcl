# Router options beyond OpenROAD's, at the 1,100 MHz grade

# Bound the skew, which the router's tree builder otherwise spends on data paths. At 909 ps the bound of
# 25 ps of the 1,000 MHz grade left a tree of 32.3 ps, which routing took to 50.7 ps at SS, over the 40 ps
# target; a bound of 20 ps built a tree of 15.6 ps that routed at 33.4 ps (a bound of 15 ps built the same).
set clock_tree_options {-max_skew 20}
