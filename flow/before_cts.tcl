# Clock trees of our own, built level by level before the tree builder runs

# ORFS sources this file inside a procedure, so the procedures below share
# their settings as globals.
global block blocked leaf_master tree_master branch_length slew_limit leaf_reach fanout
global gate_delay gate_slew slew_factor gate_count copy_count repeater_count
source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set branch_length [expr {round($::env(CLOCK_BRANCH_LENGTH) * $dbu)}]
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set leaf_reach $::env(CLOCK_LEAF_REACH)

# Liberty's fanout limit, which binds the clock nets too
set fanout 8

# Places no buffer may stand: macros with their halos, and placement blockages
set blocked {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
lappend blocked [keepout_box]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked_at {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Nearest point outside every macro halo and blockage
proc free_point {x y} {
  global block blocked
  if {![blocked_at $x $y]} {
    return [list $x $y]
  }
  set core [$block getCoreArea]
  set candidates {}
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    foreach point [list [list [expr {$x1 - 1000}] $y] [list [expr {$x2 + 1000}] $y] \
        [list $x [expr {$y1 - 1000}]] [list $x [expr {$y2 + 1000}]]] {
      lassign $point new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]
          && ![blocked_at $new_x $new_y]} {
        lappend candidates [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $new_x $new_y]
      }
    }
  }
  return [lrange [lindex [lsort -integer -index 0 $candidates] 0] 1 2]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads into compact groups of at most eight
# Each cut is across the longer side of the bounding box, and puts a whole
# number of full groups on one side, so the groups come out nearly equal. A
# group of registers is cut again while its leaf would give them more than
# the slew limit or stand farther than its reach from one of them, which
# happens where a few registers stand far from the rest.
proc split_groups {items registers} {
  global fanout slew_limit leaf_reach
  set count [llength $items]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  if {$groups <= 1} {
    if {!$registers || $count == 1} {
      return [list $items]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [free_point [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] leaf_x leaf_y
    set total 0.0
    set farthest 0.0
    foreach x $xs y $ys {
      set length [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      set total [expr {$total + $length}]
      set farthest [expr {max($farthest, $length)}]
    }
    if {$farthest <= $leaf_reach && [stage_slew $::env(CLOCK_LEAF_BUFFER) $count $total $farthest] <= $slew_limit} {
      return [list $items]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}] $items]
  set first [expr {int(ceil(double($count) * (($groups + 1) / 2) / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $registers] \
    [split_groups [lrange $sorted $first end] $registers]]
}

proc new_buffer {master name x y} {
  global block
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # Verilog keeps nets and instances in one name space
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Stage delays at the slow corner (1.08 V, 125 C) with placement parasitics,
# fitted to the stages of a tree built on this block. A stage is a driver of
# n loads, whose distances (um) add up to total, and the delay (ns) and slew
# run from its input to one load at the given distance. The delay leaves out
# the driver's own input slew, which its parent's branch adds with the
# driver's slew factor.
set gate_delay 0.1482
set gate_slew 0.0708
set slew_factor [dict create $::env(CLOCK_TREE_BUFFER) 0.488 $::env(CLOCK_LEAF_BUFFER) 0.636 \
  $::env(CLOCK_GATE_CELL) 0.465]

proc stage_delay {master loads total length} {
  if {$master eq $::env(CLOCK_LEAF_BUFFER)} {
    return [expr {0.0857 + 4.09e-4 * $loads + 4.59e-5 * $total + 1.304e-4 * $length - 5.19e-7 * $length * $length}]
  }
  expr {0.0824 + 2.02e-3 * $loads + 2.89e-5 * $total + 8.05e-5 * $length + 8.83e-8 * $length * $length}
}

proc stage_slew {master loads total length} {
  if {$master eq $::env(CLOCK_LEAF_BUFFER)} {
    return [expr {0.0388 + 3.6e-5 * $loads + 5.58e-5 * $total + 1.067e-4 * $length - 5.42e-7 * $length * $length}]
  }
  expr {0.0261 + 1.56e-3 * $loads + 4.34e-5 * $total + 5.5e-6 * $length + 2.61e-7 * $length * $length}
}

# Delay of one branch from the driver's input, through its repeaters, to the
# registers behind the load
proc branch_delay {master loads total length repeaters below factor} {
  global tree_master slew_factor
  set tree [$tree_master getName]
  set segment [expr {double($length) / ($repeaters + 1)}]
  set first [expr {$repeaters > 0 ? [dict get $slew_factor $tree] : $factor}]
  set delay [expr {[stage_delay $master $loads $total $segment] + $first * [stage_slew $master $loads $total $segment]}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set next [expr {$i < $repeaters ? [dict get $slew_factor $tree] : $factor}]
    set delay [expr {$delay + [stage_delay $tree 1 $segment $segment] + $next * [stage_slew $tree 1 $segment $segment]}]
  }
  expr {$delay + $below}
}

# Evenly spaced repeater points from a driver to its load
# The straight line is kept unless some of its points fall on a macro or the
# keep-out. Such a point would be pushed to the nearest edge, which leaves a
# long stage across a row of banks, so the path that runs first along x or
# first along y is taken instead if fewer of its points are blocked.
proc repeater_points {x y load_x load_y repeaters} {
  set paths {}
  foreach corner [list {} [list $load_x $y] [list $x $load_y]] {
    set points {}
    set blocked 0
    for {set i 1} {$i <= $repeaters} {incr i} {
      set fraction [expr {double($i) / ($repeaters + 1)}]
      if {$corner eq ""} {
        set point [list [expr {round($x + ($load_x - $x) * $fraction)}] [expr {round($y + ($load_y - $y) * $fraction)}]]
      } else {
        lassign $corner corner_x corner_y
        set first [expr {abs($corner_x - $x) + abs($corner_y - $y)}]
        set walk [expr {$fraction * ($first + abs($load_x - $corner_x) + abs($load_y - $corner_y))}]
        if {$walk <= $first} {
          set share [expr {$first > 0 ? $walk / $first : 0.0}]
          set point [list [expr {round($x + ($corner_x - $x) * $share)}] [expr {round($y + ($corner_y - $y) * $share)}]]
        } else {
          set rest [expr {abs($load_x - $corner_x) + abs($load_y - $corner_y)}]
          set share [expr {($walk - $first) / $rest}]
          set point [list [expr {round($corner_x + ($load_x - $corner_x) * $share)}] \
            [expr {round($corner_y + ($load_y - $corner_y) * $share)}]]
        }
      }
      lappend points $point
      incr blocked [blocked_at {*}$point]
    }
    lappend paths [list $blocked $points]
  }
  return [lindex [lsort -integer -index 0 $paths] 0 1]
}

# Drive one group from a new buffer
# The buffer stands at the centre of the group's bounding box unless a point
# is given. A load farther than a branch length gets repeaters on the way,
# and the nearer loads get repeaters as well until every branch has about the
# delay of the slowest. An item is {x y input delay factor}, the delay
# counting from its input to its registers and the factor scaling its input
# slew, and the buffer comes back as one.
proc drive_group {group master name {point {}}} {
  global block tree_master branch_length repeater_count slew_factor
  set dbu [$block getDbUnitsPerMicron]
  set cell [$master getName]
  if {$point eq ""} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  } else {
    lassign $point x y
  }
  set driver [new_buffer $master $name $x $y]
  set net [[$driver findITerm X] getNet]

  # Slowest branch
  set branches {}
  set total 0.0
  foreach item $group {
    lassign $item load_x load_y iterm below factor
    set length [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
    set needed [expr {max(0, int(ceil($length * $dbu / $branch_length)) - 1)}]
    lappend branches [list $length $needed]
    set total [expr {$total + $length / ($needed + 1)}]
  }
  set loads [llength $group]
  set target 0.0
  foreach item $group branch $branches {
    lassign $item load_x load_y iterm below factor
    lassign $branch length needed
    set target [expr {max($target, [branch_delay $cell $loads $total $length $needed $below $factor])}]
  }

  # Repeaters on every branch
  foreach item $group branch $branches {
    lassign $item load_x load_y iterm below factor
    lassign $branch length repeaters
    while {abs($target - [branch_delay $cell $loads $total $length [expr {$repeaters + 1}] $below $factor])
           < abs($target - [branch_delay $cell $loads $total $length $repeaters $below $factor])} {
      incr repeaters
    }
    set load_net $net
    foreach point [repeater_points $x $y $load_x $load_y $repeaters] {
      set repeater [new_buffer $tree_master ${name}_r[incr repeater_count] {*}$point]
      attach [$repeater findITerm A] $load_net
      set load_net [[$repeater findITerm X] getNet]
    }
    attach $iterm $load_net
  }
  return [concat [pin_point [$driver findITerm A]] [$driver findITerm A] $target [dict get $slew_factor $cell]]
}

# Build a tree over loads that need different depths
# A load is {x y input level delay factor}, where level is the level of the
# buffer that must drive it, 1 for a register. The loop clusters one level at a time
# until one buffer drives every load, and returns that buffer as an item.
proc build_levels {loads prefix root_point} {
  global fanout leaf_master tree_master
  set level 1
  set items {}
  while 1 {
    set pending {}
    foreach load $loads {
      if {[lindex $load 3] == $level} {
        lappend items [concat [lrange $load 0 2] [lrange $load 4 5]]
      } elseif {[lindex $load 3] > $level} {
        lappend pending $load
      }
    }
    set loads $pending
    if {[llength $items] == 0} {
      incr level
      continue
    }
    if {[llength $items] <= $fanout && [llength $loads] == 0} {
      return [list [drive_group $items $tree_master ${prefix}_root $root_point] $level]
    }
    set master [expr {$level == 1 ? $leaf_master : $tree_master}]
    set next {}
    set index 0
    foreach group [split_groups $items [expr {$level == 1}]] {
      lappend next [drive_group $group $master ${prefix}_l${level}_[incr index]]
    }
    set items $next
    incr level
  }
}

# Loads of a clock net, with a clock gate cloned for each leaf
# A gate's registers are split into leaf groups, and each group gets its own
# copy of the gate beside its leaf buffer. The gated branches then join the
# free ones in one tree, so the trunk reaches every part of the die once
# instead of once for each gate (331 gates spread over up to 1.7 mm gave
# 3,855 trunk nets and 533 mm of trunk wire in run base-13, which global
# routing could not fit with the double-width rule). A copy shares the
# gate's enable and test inputs, whose nets repair_design buffers later.
proc clock_loads {iterm prefix} {
  global block leaf_master gate_delay gate_slew gate_count copy_count slew_factor
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    return [list [concat [pin_point $iterm] $iterm 1 0 0]]
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach load [$gated_net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {[[[$load getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      error "before_cts.tcl: clock gate [$inst getName] drives another clock gate"
    }
    lappend registers [concat [pin_point $load] $load 0 0]
  }
  if {[llength $registers] == 0} {
    return [list [concat [pin_point $iterm] $iterm 1 0 0]]
  }
  set name ${prefix}_gate[incr gate_count]
  set master [$inst getMaster]
  set items {}
  set index 0
  foreach group [split_groups $registers 1] {
    incr index
    lassign [drive_group $group $leaf_master ${name}_leaf$index] head_x head_y head_input delay factor
    if {$index == 1} {
      set copy $inst
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block $master ${name}_copy$index]
      incr copy_count
      foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name in {CLK GCLK} || [$pin getNet] eq "NULL"} {
          continue
        }
        [$copy findITerm $pin_name] connect [$pin getNet]
      }
      set copy_net [odb::dbNet_create $block ${name}_copy${index}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
    }
    lassign [free_point [expr {$head_x - [$master getWidth]}] $head_y] gate_x gate_y
    $copy setLocation $gate_x [expr {$gate_y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    attach $head_input $copy_net
    set delay [expr {$gate_delay + $factor * $gate_slew + $delay}]
    lappend items [concat [pin_point [$copy findITerm CLK]] [$copy findITerm CLK] 2 $delay \
      [dict get $slew_factor $::env(CLOCK_GATE_CELL)]]
  }
  return $items
}

# Tree of one clock, from its pin
# The tree's head stands at the given point, or in the middle of the loads,
# and the trunk reaches it from the pin in steps of a branch length.
proc build_clock {clock head_point} {
  global block tree_master gate_count copy_count repeater_count
  set clock_net [$block findNet $clock]
  set gate_count 0
  set copy_count 0
  set repeater_count 0
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads {*}[clock_loads $iterm $clock]
    }
  }
  lassign [build_levels $loads ${clock}_tree $head_point] head depth
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set trunk [drive_group [list $head] $tree_master ${clock}_trunk \
    [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]]]
  attach [lindex $trunk 2] $clock_net
  puts [format "%s tree: %d levels, %d clock gates with %d copies, %d repeaters, %.2f ns estimated" \
    $clock $depth $gate_count $copy_count $repeater_count [lindex $trunk 3]]
}

# core_clk, with its head in the gap between the payload columns
lassign [payload_columns] west_column east_column
set bank_width [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]
set gap_x [expr {($west_column + $bank_width + $east_column) / 2}]
set ys {}
foreach iterm [[$block findNet core_clk] getITerms] {
  lappend ys [lindex [pin_point $iterm] 1]
}
build_clock core_clk [list $gap_x [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

# reg_clk
build_clock reg_clk {}
global_connect
