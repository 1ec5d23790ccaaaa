source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/adopt_cells.tcl
