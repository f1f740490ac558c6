# the specification's insertion delay and skew at the slow corner, in ps
set limits {
  clk_core {latency 350 skew 80}
  clk_cfg  {latency 420 skew 80}
}

source [file join [file dirname [info script]] load_layout.tcl]
load_layout "clock tree" {CHECK_DEF CHECK_SPEF CHECK_SDC} $::env(CHECK_LIBS)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Arrivals are the late ones of the rising edge, with the SDC's derates, at every flip-flop and
# memory clocked by the clock. Clock gates are nodes of the tree, not its ends.
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set failures 0
dict for {clock limit} $limits {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "FAIL clock tree $clock: no such clock in $::env(CHECK_SDC)"
    exit 2
  }
  set first ""
  set last ""
  set count 0
  set memories {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[drives_clock $inst]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      puts "FAIL clock tree $clock: no arrival at [get_full_name $pin]"
      exit 2
    }
    if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
      lappend memories $arrival
    }
    if {$first eq "" || $arrival < [lindex $first 0]} {
      set first [list $arrival [get_full_name $pin]]
    }
    if {$last eq "" || $arrival > [lindex $last 0]} {
      set last [list $arrival [get_full_name $pin]]
    }
    incr count
  }
  if {$count == 0} {
    puts "FAIL clock tree $clock: no register on the clock"
    exit 2
  }
  set latency [lindex $last 0]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set verdict [expr {$latency <= [dict get $limit latency] ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s clock tree %s latency: %.1f ps at %s (limit %d ps)" $verdict $clock $latency [lindex $last 1] [dict get $limit latency]]
  set verdict [expr {$skew <= [dict get $limit skew] ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set memory_range [expr {[llength $memories] ? [format ", memories %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]] : ""}]
  puts [format "%s clock tree %s skew: %.1f ps, from %.1f ps at %s, over %d registers and %d memories%s (limit %d ps)" \
    $verdict $clock $skew [lindex $first 0] [lindex $first 1] [expr {$count - [llength $memories]}] [llength $memories] \
    $memory_range [dict get $limit skew]]
}
exit [expr {$failures > 0}]
