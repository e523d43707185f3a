# After global placement: scan chains by place, then the scan_en tree
set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_en_tree.tcl
