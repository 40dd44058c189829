set tree_cell_options {}
if {[info exists clock_tree_cells]} {
  set tree_cell_options [list -buf_list $clock_tree_cells]
}
clock_tree_synthesis -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew {*}$tree_cell_options
