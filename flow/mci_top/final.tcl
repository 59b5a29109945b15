# Top final database and reports

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
source $::env(FLOW_DIR)/final.tcl
