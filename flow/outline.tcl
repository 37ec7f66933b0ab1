# Outline from the synthesised area

# The synthesis buffers are dropped before we measure, since the floorplan
# stage removes them anyway.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_area [expr {[[[ord::get_db] findMaster sg13g2_sdfrbp_1] getArea] / double($dbu * $dbu)}]

# Cell and macro area
# Each flop is counted at the size of the scan flop that replaces it after
# the floorplan, and each tie cell once for every pin it drives, since the
# floorplan stage gives every tied pin its own, so that utilisation is right
# once scan is in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_dfrbpq?_[12]$} [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set cell_area [expr {$cell_area + max($loads, 1) * $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The core less the northeast keep-out holds the cells and macros at the
# target utilisation. Margins are whole sites and rows.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {ceil($::env(OUTLINE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]
set aspect $::env(OUTLINE_ASPECT_RATIO)
set keepout_x $::env(KEEPOUT_WIDTH_FRACTION)
set keepout_y $::env(KEEPOUT_HEIGHT_FRACTION)
set needed [expr {($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION)}]

set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2.0}]
  set width [expr {$aspect * $height}]
  set free [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)
    - ($keepout_x * $width - $margin_x) * ($keepout_y * $height - $margin_y)}]
  if {$free < $needed} {
    set low $height
  } else {
    set high $height
  }
}

set core_width [expr {round(($aspect * $high - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($high - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]
