# After global placement: the distribution trees, then scan chains by place,
# so that the chains take the core reset's synchronizer where the tree put it
set flow_dir [file dirname [info script]]
source $flow_dir/distribution_trees.tcl
source $flow_dir/scan_stitch.tcl
