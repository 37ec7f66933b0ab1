# Clock skew and insertion delay at every sink, against the clock targets
#
# Run with openroad -no_init -exit, and set CHECK_ODB (a database with its
# tree built), CHECK_CORNER (slow or fast), CHECK_LIBS (the flow's library
# files of that corner) and optionally CHECK_SPEF. Each
# register and SRAM clock pin of each clock is a sink. Insertion delay is the
# latest rising arrival at a sink, skew is the spread of arrivals. The run
# exits with 1 if a target is missed or nothing can be measured.

set skew_limit 0.6
set insertion_limit 3.0
set corner $::env(CHECK_CORNER)

# Libraries
# CHECK_LIBS is the flow's own list for the corner (SLOW_LIB_FILES or
# FAST_LIB_FILES). OpenSTA binds a cell to the first library that defines
# it, so a second voltage of the same cells would silently win or lose by
# the order of the list. Every library read must give one nominal voltage.
set libs [split [string trim $::env(CHECK_LIBS)]]
if {[llength $libs] == 0} {
  puts "FAIL no libraries given for the $corner corner"
  exit 1
}
set voltages [dict create]
foreach lib $libs {
  if {![file readable $lib]} {
    puts "FAIL library $lib is missing"
    exit 1
  }
  set stream [open $lib]
  set text [read $stream 200000]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    puts "FAIL library $lib gives no nom_voltage"
    exit 1
  }
  dict lappend voltages $voltage [file tail $lib]
  puts "library $corner $voltage V [file tail $lib]"
}
if {[dict size $voltages] != 1} {
  puts "FAIL the $corner corner's libraries give [dict size $voltages] nominal voltages: $voltages"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/usr.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set failed 0

# Registers that no clock reaches
# A clock pin that the tree step left unconnected is on no clock's list
# below, so it would otherwise pass unseen.
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    puts "FAIL no clock reaches [get_full_name $pin]"
    set failed 1
  }
}

foreach clock {core_clk reg_clk} {
  set sinks [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    dict set sinks [get_full_name $pin] $pin
  }
  # SRAM clock pins, all on core_clk
  foreach inst [[ord::get_db_block] getInsts] {
    if {$clock ne "core_clk" || ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set sinks [dict values $sinks]
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  set count 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20 || $arrival < -1e20} {
      continue
    }
    incr count
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$count == 0 || $count < [llength $sinks]} {
    puts "FAIL $clock: $count of [llength $sinks] sinks have a clock arrival"
    set failed 1
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s: %d sinks, insertion %.3f ns (%s), earliest %.3f ns (%s), skew %.3f ns" \
    $clock $corner $count $latest $latest_pin $earliest $earliest_pin $skew]
  if {$latest > $insertion_limit} {
    puts [format "FAIL %s insertion delay %.3f ns over %.1f ns" $clock $latest $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "Clock tree check passed at the $corner corner"
