# Scan chains by location, after global placement
# We stitch the flops of each clock gate together, as "Robust timing closure
# in scan shift" recommends in its section on scan chains. The reg_clk flops
# head chain 0 and meet the core_clk flops through a negative-level lockup
# latch on the launching clock (same document, "Different cases", case 1).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Clock source of a net: the clock gate that drives it, or the port at the
# root, through any buffers and inverters on the way.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input $iterm
      }
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [list gate [$inst getName]]
    }
    if {[llength $input] != 1} {
      return [list none [$inst getName]]
    }
    set net [[lindex $input 0] getNet]
  }
}

# Clock root of a gate group: the port behind the gate's own clock
proc clock_root {source} {
  lassign $source kind name
  while {$kind eq "gate"} {
    set gate [[ord::get_db_block] findInst $name]
    lassign [clock_source [[$gate findITerm CLK] getNet]] kind name
  }
  return $name
}

# Serpentine position: bands of the given height, west to east and back
proc serpentine {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc serpentine_compare {a b} {
  foreach i {0 1} {
    if {[lindex $a $i] < [lindex $b $i]} {return -1}
    if {[lindex $a $i] > [lindex $b $i]} {return 1}
  }
  return 0
}

# Cell that drives a net, through any buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# A chain must not end on a synchroniser's first stage, whose output would
# then reach a port as well as the second stage, nor on a flop that already
# drives a port. A first stage samples a flop of the other clock, or is the
# first flop of a reset synchroniser, tied high and reset straight from a pin.
proc poor_chain_end {flop domain_of} {
  set q [[$flop findITerm Q] getNet]
  if {$q ne "NULL" && [llength [$q getBTerms]]} {
    return 1
  }
  set source [net_source [[$flop findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  if {[dict exists $domain_of [$source getName]]
      && [dict get $domain_of [$source getName]] ne [dict get $domain_of [$flop getName]]} {
    return 1
  }
  set reset [[$flop findITerm RESET_B] getNet]
  return [expr {[string match sg13g2_tie* [[$source getMaster] getName]]
    && $reset ne "NULL" && [llength [$reset getBTerms]]}]
}

proc chain_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]
}

# Net that carries an input port into the block, after any port buffer
proc port_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Remove the tie cell, and any port buffer after it, that drove a net which
# now has no load
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![$net getBTermCount] && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_buffer $inst]} {
      return
    }
    set upstream NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Q net of a flop, made if the flop has none
proc output_net {flop name} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [chain_net $name]
  }
  return [$q getNet]
}

# Groups by clock gate
# Placement may have resized a scan flop, so every drive strength counts.
set groups {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend groups $source $inst
  dict set domain_of [$inst getName] [clock_root $source]
}

# Gate groups in serpentine order of their centres, reg_clk first
set ordered {}
dict for {source members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $members]
  set head [expr {[clock_root $source] eq "reg_clk" ? 0 : 1}]
  lappend ordered [list $head {*}[serpentine [expr {$x / $count}] [expr {$y / $count}] [expr {200 * $dbu}]] $source]
}
set ordered [lsort -command {apply {{a b} {
  if {[lindex $a 0] != [lindex $b 0]} {return [expr {[lindex $a 0] - [lindex $b 0]}]}
  return [serpentine_compare [lrange $a 1 2] [lrange $b 1 2]]
}}} $ordered]

# Flops of each group in serpentine order through the group
set flops {}
set reg_flops 0
foreach entry $ordered {
  set source [lindex $entry 3]
  set keyed {}
  foreach inst [dict get $groups $source] {
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[serpentine $x $y [expr {20 * $dbu}]] $inst]
  }
  foreach item [lsort -command {apply {{a b} {serpentine_compare $a $b}}} $keyed] {
    lappend flops [lindex $item 2]
  }
  if {[lindex $entry 0] == 0} {
    incr reg_flops [llength $keyed]
  }
}

# Eight chains of near equal length
set total [llength $flops]
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  lappend lengths [expr {$total / $chains + ($i < $total % $chains ? 1 : 0)}]
}
if {$reg_flops > [lindex $lengths 0]} {
  error "the $reg_flops reg_clk flops do not fit at the head of chain 0"
}

set start 0
set report {}
for {set i 0} {$i < $chains} {incr i} {
  set chain [lrange $flops $start [expr {$start + [lindex $lengths $i] - 1}]]
  incr start [lindex $lengths $i]

  # A poor end changes places with the nearest good flop before it, never
  # one of the reg_clk head of chain 0.
  set last [expr {[llength $chain] - 1}]
  set floor [expr {$i == 0 ? $reg_flops : 0}]
  if {[poor_chain_end [lindex $chain $last] $domain_of]} {
    for {set k [expr {$last - 1}]} {$k >= $floor} {incr k -1} {
      if {![poor_chain_end [lindex $chain $k] $domain_of]} {
        set good [lindex $chain $k]
        set chain [lreplace $chain $k $k [lindex $chain $last]]
        set chain [lreplace $chain $last $last $good]
        break
      }
    }
  }
  if {[poor_chain_end [lindex $chain $last] $domain_of]} {
    error "chain $i has no flop that can end it"
  }

  # Chain input
  [[lindex $chain 0] findITerm SCD] connect [port_input_net [$block findBTerm "scan_in\[$i\]"]]

  # Q to SCD along the chain
  for {set k 0} {$k < $last} {incr k} {
    set from [lindex $chain $k]
    set to [lindex $chain [expr {$k + 1}]]
    set net [output_net $from "scan_chain${i}_$k"]
    if {$i == 0 && $k == $reg_flops - 1} {
      # Lockup latch, transparent while reg_clk is low, so that the core_clk
      # flop that follows sees the data half a shift cycle late. It takes the
      # launching flop's own clock net.
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$to getLocation]
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
      [$tie findITerm L_HI] connect [chain_net scan_lockup_reset_b]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      set net [chain_net scan_lockup_q]
      [$latch findITerm Q] connect $net
    }
    [$to findITerm SCD] connect $net
  }

  # Chain output
  # The RTL ties scan_out low. The port moves to the last flop's output, and
  # its tie cell and port buffer go.
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $old
  $scan_out connect [output_net [lindex $chain $last] "scan_chain${i}_$last"]

  lappend report [format "chain %d: %d flops, %s to %s" $i [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain $last] getName]]
}

global_connect
puts "Scan: $total flops in $chains chains, $reg_flops reg_clk flops at the head of chain 0"
puts [join $report "\n"]
