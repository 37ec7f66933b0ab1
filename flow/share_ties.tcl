# Shared tie cells
# Scan replacement gives every flop a reset pin, and the flow ties each one
# without a reset to its own tie cell, about 15,000 of them. Once global
# placement has placed them, the reset ties of one kind in each 40 um square
# are merged so that each remaining tie drives at most eight pins.

set block [ord::get_db_block]
set tie_square [ord::microns_to_dbu 40]
set tie_fanout 8
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend groups "$master [expr {$x / $tie_square}] [expr {$y / $tie_square}]" $inst
}

set ties_before 0
set ties_after 0
dict for {key insts} $groups {
  incr ties_before [llength $insts]
  set keeper_net ""
  set keeper_loads 0
  foreach inst $insts {
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    set loads {}
    set resets_only [expr {[$net getBTermCount] == 0}]
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] ne "RESET_B"} {
          set resets_only 0
        }
      }
    }
    # Only ties of flop resets are shared. The others, such as the ties of
    # the scan outputs that stitching replaces, stay as they are.
    if {!$resets_only} {
      incr ties_after
      continue
    }
    if {$keeper_net eq "" || $keeper_loads + [llength $loads] > $tie_fanout} {
      set keeper_net $net
      set keeper_loads [llength $loads]
      incr ties_after
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $keeper_net
    }
    incr keeper_loads [llength $loads]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "Ties: $ties_before before sharing, $ties_after after"
