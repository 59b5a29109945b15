# Lane final database and reports

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
source $::env(FLOW_DIR)/final.tcl
