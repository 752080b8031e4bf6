# Router options beyond OpenROAD's, at the 1,100 MHz grade

# Bound the skew to 20 ps, as at 1,000 MHz, because the router's tree builder otherwise spends skew on data
# paths (runs/grade_1100.rst, attempt 2)
set clock_tree_options {-max_skew 20}
