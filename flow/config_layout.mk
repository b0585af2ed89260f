# Only the clock tree and routing stages read this file, so that synthesis, floorplan and placement
# keep their settings and stamps.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# SLVT buffers for the trunk, the trees and the root pads keep insertion near 420 ps at SS.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
# Repair waits for the post-tree script, which first reads the constraints again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The stock metrics run report_checks -from every input, which does not end where an input selects the
# clock ahead of a reference pin (test_mode), so the stages are reported by report_layout.tcl instead.
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_pre.tcl
