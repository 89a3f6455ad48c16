# the tree builder spends skew on slack unless its own limit bounds it
set clock_tree_limits [list -max_skew $max_skew]
