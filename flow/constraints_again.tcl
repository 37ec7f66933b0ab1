# Constraints read afresh onto a database whose flops were replaced
# Scan replacement creates each scan flop as a new instance, and the
# exceptions held in the session lose the cells that they named. Written out,
# a crossing bound then covers every path from its clock and every hold check
# from that clock is false. So the constraints are read again onto the saved
# database and written over the stage's own.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CONSTRAINTS_ODB)
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(CONSTRAINTS_SDC)

# A bound between the clocks must still name its registers.
set channel [open $::env(CONSTRAINTS_SDC)]
set text [read $channel]
close $channel
if {![regexp {set_max_delay -ignore_clock_latency\\\s+-from \[get_clocks \{core_clk\}\]\\\s+-to } $text]} {
  puts "FAIL constraints_again.tcl: the crossing bound from core_clk names no register in $::env(CONSTRAINTS_SDC)"
  exit 1
}
puts "Constraints written again to $::env(CONSTRAINTS_SDC)"
