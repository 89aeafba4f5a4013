# TIMING ON GLOBAL ROUTES
set report_dir $::env(STAGE_REPORT_DIR)
source $::env(FLOW_DIR)/common/report_corners.tcl
