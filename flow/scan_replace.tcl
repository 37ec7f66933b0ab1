# Scan flops
# Every flop becomes sg13g2_sdfrbp_1, synchronisers included, because a flop
# left out of scan leaves the faults around it untestable ("Raising ASIC
# fault coverage with DFT rules", the part on figure 6). We swap the cells
# ourselves before the power grid exists, since the dft module's
# scan_replace crashes on IHP once it does. SCD stays open until the chains
# are stitched after global placement.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr replaced
}

puts "Scan: $replaced flops replaced by [$scan_master getName]"
