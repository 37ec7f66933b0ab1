# Buffer trees for scan_en and test_mode
# Both are held constant by case analysis in every timing mode, so timing
# repair never buffers them, and scan_en reaches every flop. Each gets a tree
# here with at most eight loads a buffer, built bottom-up from groups of
# neighbouring loads, so that the later stages see ordinary nets.

set tree_fanout 8
set tree_buffer sg13g2_buf_4
set tree_row [ord::microns_to_dbu 20]
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        set row [expr {$y / $tree_row}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend loads [list $row $key $x $y [$iterm getName]]
      }
    }
    if {[llength $loads] <= $tree_fanout} {
      break
    }
    # Snake order through 20 um rows keeps each group of eight close together
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    set inserted 0
    for {set first 0} {$first < [llength $loads]} {incr first $tree_fanout} {
      set group [lrange $loads $first [expr {$first + $tree_fanout - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lappend pins [get_pins [lindex $load 4]]
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      set count [llength $group]
      set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
      insert_buffer -buffer_cell $tree_buffer -net [$net getName] -load_pins $pins -location $location \
        -buffer_name ${port}_tree_${level}_[expr {$first / $tree_fanout}] -net_name ${port}_tree_${level}_[expr {$first / $tree_fanout}]
      incr inserted
    }
    puts "$port tree level $level: $inserted buffers for [llength $loads] loads"
    incr level
  }
}
