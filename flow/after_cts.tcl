# After the clock tree: propagated clocks, the trunk rule, timing repair

# The flow has dropped SDC_FILE by now, so the constraints come by our own
# name. With the tree built they switch to propagated clocks.
set ::clock_tree_built 1
source $::env(USR_SDC)

# Trunk rule
# Every clock net that drives only tree buffers and clock gates, that is every
# net above the leaf buffers, gets double width and spacing on Metal2 to
# Metal5, every layer that the routers may give a clock net, because these
# nets carry the tree's current for the part's whole life.
# scripts/trunk_width_check.py checks the routed widths.
set block [ord::get_db_block]
create_ndr -name clock_trunk \
  -width {Metal2 *2 Metal3 *2 Metal4 *2 Metal5 *2} \
  -spacing {Metal2 *2 Metal3 *2 Metal4 *2 Metal5 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match {sg13g2_inv_*} $master] || [string match {sg13g2_buf_*} $master]
        || $master eq $::env(CLOCK_GATE_CELL)} {
      incr tree_loads
    }
  }
  if {$loads > 0 && $loads == $tree_loads} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  } else {
    incr leaf_nets
  }
}
puts "Clock trunk rule: $trunk_nets trunk nets, $leaf_nets leaf nets"

# Timing repair
# The copies of the clock gates share their enable and test nets, which
# repair_design buffers first. A trial run (USR_CTS_REPAIR=hold) then
# repairs hold alone, a release run setup and hold.
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
# With both corners loaded, OpenSTA once reported no hold path at all (the
# lockup latch's exceptions through a pin, beside the reset ports' own), and
# hold repair then found nothing to do. An unbounded hold slack stops here.
if {[sta::worst_slack_cmd min] > 1e20} {
  error "after_cts.tcl: no hold check is timed, so hold repair would be blind"
}
report_clock_skew -setup
report_clock_skew -hold
if {$::env(USR_CTS_REPAIR) eq "hold"} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
