# Net names for the netlist of a routed database
# The tree builder of commit 897e094 and earlier named each clock buffer's
# output net after the buffer, and Verilog allows no net and instance of one
# name in a module, so the written netlist cannot be read back. Each such net
# is renamed with a suffix. Only names change, so the wires, the GDS and the
# timing stay as routed.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    error "net_names.tcl: $new_name exists already"
  }
  $net rename $new_name
  incr renamed
}
puts "Renamed $renamed nets that shared a name with an instance"

foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net_names.tcl: net [$net getName] still shares its name with an instance"
  }
}
