# Settings from detailed placement to GDS, kept apart from config.mk so
# that a change here reruns only the stages after global placement

# Reports
# The stock metrics reports add minutes a stage at this size, and the
# project's own reports cover the same ground.
export SKIP_REPORT_METRICS = 1

# Timing repair
# Both corners are repaired, and hold gets a little margin for the
# extraction that follows.
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export USR_SDC = $(PROJECT_DIR)/constraints/usr.sdc

# Clock tree
# Liberty's fanout limit of 8 binds the tree, so leaves take at most eight
# sinks. Buffers 300 um apart halved the levels of a tree built at 100 um,
# and 600 um gained nothing more. The trunk rule is applied by after_cts.tcl,
# not by the tree builder.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -apply_ndr none
export POST_CTS_TCL = $(FLOW_DIR)/after_cts.tcl
USR_CTS_REPAIR ?= setup_hold
export USR_CTS_REPAIR

# Global route
# The layer adjustments live only in the session that sets them, so the
# floorplan's FASTROUTE_TCL is read again before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
SKIP_INCREMENTAL_REPAIR ?= 0
export SKIP_INCREMENTAL_REPAIR

# Fill
# Decap cells placed as fill break Metal1 rules at the SRAM edges.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
