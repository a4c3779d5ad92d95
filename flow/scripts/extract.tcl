source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_timing.tcl

read_db $::env(FLOW_DIR)/5_route.odb
read_extracted_parasitics
