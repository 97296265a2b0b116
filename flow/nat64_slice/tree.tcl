# Slice tree

# Build one tree from the clock pin for the registers, the clock gates and
# the macros' clock buffers
layout_tree_leaves $macro_clock_buffers
clock_tree_synthesis -buf_list $clock_buffers {*}[layout_tree_options]
