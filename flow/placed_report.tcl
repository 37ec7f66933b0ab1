# Placed timing at the slow corner, and the flow's checks in one mode
# The database is the one after the resize step and detailed placement,
# because timing before the resize step counts long nets without buffers.

set mode $::env(CHECK_MODE)
set reports $::env(REPORTS_DIR)
set failures {}

# Slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints
# The constraints take their mode from SIGNOFF_MODE, as they do in sign-off.
set ::env(SIGNOFF_MODE) $mode
set sdc_log $reports/3_placed_${mode}_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set sdc_messages [string trim [read [set channel [open $sdc_log]]]]
close $channel
if {$sdc_messages ne ""} {
  lappend failures "constraints of $mode: $sdc_messages"
}

# Unconstrained endpoints and unclocked registers
set setup_log $reports/3_placed_${mode}_check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set setup_messages [string trim [read [set channel [open $setup_log]]]]
close $channel
if {$setup_messages ne ""} {
  lappend failures "check_setup in $mode: [lindex [split $setup_messages \n] 0]"
}

# Timing in func
if {$mode eq "func"} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $reports/3_placed_func_setup.rpt
  report_checks -path_delay max -from [all_clocks] -to [all_clocks] -unique_paths_to_endpoint \
    -group_path_count 20 -digits 3 > $reports/3_placed_func_clock_groups.rpt
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } elseif {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  set summary [open $reports/3_placed_func_summary.txt w]
  puts $summary [format "wns_ns %.3f" [sta::time_sta_ui $wns]]
  puts $summary [format "tns_ns %.3f" [sta::time_sta_ui $tns]]
  puts $summary "instances [expr {$cells + $macros}]"
  puts $summary "macros $macros"
  close $summary
  puts [format "Placed, slow corner, func: WNS %.3f ns, TNS %.3f ns, %d instances" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [expr {$cells + $macros}]]

  # Supplies
  # The grid must be one piece from the taps. Cell rails are judged by net
  # only, and each SRAM supply pin must have vias from the Metal5 straps.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/3_placed_${net}_grid.rpt} message]} {
      lappend failures "supply $net: $message"
    }
  }
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  foreach net {VDD VSS} {
    set centres($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] eq $metal4} {
          lappend centres($net) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        continue
      }
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [$iterm getBBox]
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x1 y1 x2 y2
      set vias 0
      foreach {x y} $centres([$net getName]) {
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          incr vias
        }
      }
      if {!$vias} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
      }
    }
  }

  # Macros: fixed, inside the core, clear of each other and of the keep-out
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name is outside the core"
    }
    foreach blockage [$block getBlockages] {
      set other [$blockage getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps a placement blockage"
      }
    }
    foreach {other_name other} $boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax]
          && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        lappend failures "macro $name overlaps $other_name"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "Placed checks in $mode passed"
