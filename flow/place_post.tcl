# After global placement: scan chains, spare cells, shared ties, then the supply check
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/tie_share.tcl
source $::env(FLOW_DIR)/check_supply.tcl
