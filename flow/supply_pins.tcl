# Supply taps
# Five VDD and five VSS pins on TopMetal1, the block's only supply pins:
# three of each on the south edge and two of each on the north edge west of
# the keep-out. Each tap is the end of one TopMetal1 strap.
#
# A tap carries about 25 mA at 1.25 times the peak power. The technology LEF
# allows TopMetal1 15 mA per um (DCCURRENTDENSITY AVERAGE 15), and we hold
# supply wires to 60% of that, 9 mA per um, so a tap needs 25 / 9 = 2.8 um.
# The straps are 8 um wide.

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
set tap_length [expr {round(10.0 * $dbu)}]
set minimum_width [expr {round(25.0 / (0.6 * 15.0) * $dbu)}]
lassign [keepout_box] keepout_x1

# TopMetal1 straps of a net that reach one edge of the die
proc edge_straps {net layer edge} {
  set die [[ord::get_db_block] getDieArea]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {($edge eq "south" && [$box yMin] == [$die yMin]) || ($edge eq "north" && [$box yMax] == [$die yMax])} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}

# The strap whose centre is nearest to x
proc nearest_strap {straps x} {
  set best {}
  foreach strap $straps {
    set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $x)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $strap]
    }
  }
  return [lindex $best 1]
}

set taps {}
foreach fraction {0.167 0.5 0.833} {
  lappend taps south [expr {round($fraction * [$die dx])}]
}
foreach fraction {0.25 0.75} {
  lappend taps north [expr {round($fraction * $keepout_x1)}]
}

# pdngen puts a pin on every strap that reaches the die edge. Those pins are
# replaced by the ten taps.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach {edge x} $taps {
    lassign [nearest_strap [edge_straps $net $top_metal $edge] $x] x1 x2
    if {$x2 - $x1 < $minimum_width} {
      error "the $name strap at the $edge edge is narrower than a tap needs"
    }
    set pin [odb::dbBPin_create $bterm]
    if {$edge eq "south"} {
      odb::dbBox_create $pin $top_metal $x1 [$die yMin] $x2 [expr {[$die yMin] + $tap_length}]
    } else {
      odb::dbBox_create $pin $top_metal $x1 [expr {[$die yMax] - $tap_length}] $x2 [$die yMax]
    }
    $pin setPlacementStatus FIRM
  }
}

# Every supply pin of every instance must be on the grid.
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
