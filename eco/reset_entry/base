reset_edge
