# Signal pins by edge, from the data flow

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [keepout_box] keepout_x1 keepout_y1
lassign [payload_columns] west_column east_column
set bank_width [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Pins spread evenly along one stretch of an edge, given in database units
proc place_row {names side start end} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set layer [expr {$side in {west east} ? "Metal3" : "Metal2"}]
  set step [expr {double($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {($start + ($index + 0.5) * $step) / $dbu}]
    switch $side {
      west {set location [list 0 $along]}
      east {set location [list [expr {[$die xMax] / $dbu}] $along]}
      south {set location [list $along 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Segment input, west
# The parser strip runs the full height, so the pins take the middle of it.
set height [$core dy]
place_row [port_names {s_axis_tvalid s_axis_tlast s_axis_tuser* s_axis_tkeep* s_axis_tdata* s_axis_tready}] west \
  [expr {[$core yMin] + 0.2 * $height}] [expr {[$core yMin] + 0.8 * $height}]

# Packet output, east, south of the keep-out
set below_keepout [expr {$keepout_y1 - [$core yMin]}]
place_row [port_names {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser* m_axis_tkeep* m_axis_tdata*}] east \
  [expr {[$core yMin] + 0.2 * $below_keepout}] [expr {$keepout_y1 - 0.1 * $below_keepout}]

# Core clock, south, below the gap between the payload columns
set gap_middle [expr {($west_column + $bank_width + $east_column) / 2}]
place_row core_clk south [expr {$gap_middle - 1000}] [expr {$gap_middle + 1000}]

# Register port, test access port, scan, test controls, reg_clk and resets
# These sit south of the east region, beside the register file, the test
# access port and the BIST sequencer.
set south_pins [port_names {reg_clk reg_rst_n core_rst_n test_mode scan_en scan_in* scan_out*
  tap_tms tap_tdi tap_tdo csr_req csr_write csr_addr* csr_wdata* csr_ack csr_rdata*}]
place_row $south_pins south [expr {$keepout_x1 + 10 * $dbu}] [expr {[$core xMax] - 10 * $dbu}]
