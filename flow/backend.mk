# Settings from detailed placement to GDS, kept apart from config.mk so
# that a change here reruns only the stages after global placement

# Reports
# The stock metrics reports add minutes a stage at this size, and the
# project's own reports cover the same ground.
export SKIP_REPORT_METRICS = 1

# Detailed placement
# ORFS connects supply pins only at the final report, so the buffers of the
# resize step are connected here, before the placed checks read them.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/after_detail_place.tcl

# Timing repair
# Both corners are repaired, and hold gets a little margin for the
# extraction that follows.
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export USR_SDC = $(PROJECT_DIR)/constraints/usr.sdc

# Clock tree
# Both clocks get trees of our own from before_cts.tcl, with fanout 8 at
# every level (Liberty's limit) and branches balanced by delay, because the
# tree builder's binary levels and the delay chains that it adds between the
# clock gates and the free registers put the insertion delay past 3 ns. The
# tree builder is then handed the core_clk pin's net, which has a single
# load left, so it builds nothing. The trunk rule is applied by
# after_cts.tcl.
export PRE_CTS_TCL = $(FLOW_DIR)/before_cts.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_LEAF_BUFFER = sg13g2_buf_8
export CLOCK_TREE_BUFFER = sg13g2_buf_16
# Repeaters stand at most 600 um apart. In the stage model of
# before_cts.tcl, fitted at 1.08 V (run tree-fit), a sg13g2_buf_16 stage
# costs about 0.43 ns a millimetre at 500 to 800 um and 0.54 ns at 250 um,
# so a shorter spacing only adds insertion delay.
export CLOCK_BRANCH_LENGTH = 600
# Leaves keep their registers within 300 um and under 0.12 ns of estimated
# slew at the slow corner, which holds every clock pin under sign-off's
# 150 ps at the typical corner.
export CLOCK_SLEW_LIMIT = 0.12
export CLOCK_LEAF_REACH = 300
export CTS_ARGS = -clk_nets core_clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/after_cts.tcl

# Repair settings
# Release runs repair setup, hold, slew and capacitance after the tree and
# again after global routing. A trial run (USR_TRIAL=1, under a FLOW_VARIANT
# of its own) repairs hold alone after the tree and nothing after global
# routing, to judge a tree or a route on a netlist whose setup is still far
# from closed, where setup repair only adds buffers and hours. The sign-off
# and hand-off targets refuse a trial build.
USR_TRIAL ?= 0
ifeq ($(USR_TRIAL),1)
export USR_CTS_REPAIR = hold
export SKIP_INCREMENTAL_REPAIR = 1
else
export USR_CTS_REPAIR = setup_hold
export SKIP_INCREMENTAL_REPAIR = 0
endif
export USR_TRIAL

# Global route
# Global routing has its own layer adjustments, with more vertical room than
# the placer's (FASTROUTE_TCL), which stay as they were so that placement
# does not inflate cells for them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# The trial of the vertical adjustments below was still lowering its
# overflow at iteration 25 (2 tiles, 11 overflow), so the router gets 60
# iterations instead of ORFS's 30; a converged run stops early. A few tiles
# left over after that go on to detailed routing instead of stopping the
# run, and the global-routing item stays open with their count.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -allow_congestion -verbose
# Antennas are repaired after detailed routing only. In run s15 the repair
# after global routing inserted 817 diodes, and the incremental routing that
# followed stopped on a trunk net with the double-width rule (GRT-0183, heap
# underflow in 3D maze routing).
export SKIP_ANTENNA_REPAIR = 1

# Fill
# Decap cells placed as fill break Metal1 rules at the SRAM edges.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
