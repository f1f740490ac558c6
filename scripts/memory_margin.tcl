# layout, one corner's libraries and parasitics
foreach lef $::env(MARGIN_LEFS) {
  read_lef $lef
}
read_def $::env(MARGIN_DEF)
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_spef $::env(MARGIN_SPEF)

# The parasitics come before the constraints, because the port budgets count from the clock
# arrivals. Run one corner a session, since with several loaded the values mix.
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

set memories [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set clock_pins [get_pins -of_objects $memories -filter "lib_pin_name == clk"]
set data_pins [get_pins -of_objects $memories -filter "direction == input && lib_pin_name != clk"]
puts "corner $::env(MARGIN_CORNER), [llength $memories] memories, [llength $data_pins] data pins, constraints $::env(MARGIN_SDC)"

proc memory_slack {label kind} {
  global data_pins
  set worst inf
  set worst_pin ""
  set failing 0
  set by_memory [dict create]
  foreach pin $data_pins {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$slack < 0} {
      incr failing
      dict incr by_memory [get_full_name [get_cells -of_objects $pin]]
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  puts [format "%-8s %-5s memory pins: worst %7.1f ps at %s, %d below 0; whole design: worst %7.1f ps at %s" \
    $label $kind $worst $worst_pin $failing [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  dict for {memory count} $by_memory {
    puts "         below 0 at $memory: $count pins"
  }
  return $worst_pin
}

# as constrained
set setup_pin [memory_slack clock max]
set hold_pin [memory_slack clock min]
report_checks -to $setup_pin -path_delay max -format full_clock_expanded -digits 1
report_checks -to $hold_pin -path_delay min -format full_clock_expanded -digits 1

# with the margins as uncertainty on the memories' clock pins
set_clock_uncertainty -setup $::env(MARGIN_SETUP) $clock_pins
set_clock_uncertainty -hold $::env(MARGIN_HOLD) $clock_pins
memory_slack pin max
memory_slack pin min
report_checks -to $setup_pin -path_delay max -format full_clock_expanded -digits 1
report_checks -to $hold_pin -path_delay min -format full_clock_expanded -digits 1
