# The port registers must stay within 300 ps of the mean arrival, so the whole tree
# is held to 200 ps, with the gated window and emit branches balanced against the rest.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 0.2
