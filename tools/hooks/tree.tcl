# Clock tree settings of the placer

# Bound the skew, because the tree builder otherwise spends skew on timing.
lappend ::tree_options -max_skew $::max_skew
