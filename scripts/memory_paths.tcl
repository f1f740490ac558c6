# layout, one corner's libraries and parasitics
source [file join [file dirname [info script]] load_layout.tcl]
load_layout "memory paths" {CHECK_DEF CHECK_SPEF CHECK_SDC} $::env(CHECK_LIBS)
read_spef $::env(CHECK_SPEF)

# The parasitics come before the constraints, because the port budgets count from the clock
# arrivals. One corner a session, since the memory timing follows the corner that is loaded.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set memory_cells [get_cells -filter "ref_name =~ fakeram_*"]
if {[llength $memory_cells] == 0} {
  error "no memory macros in $::env(CHECK_DEF)"
}
set other_cells {}
foreach cell [all_registers] {
  if {![string match fakeram_* [get_property $cell ref_name]]} {
    lappend other_cells $cell
  }
}
puts "corner $::env(CHECK_CORNER), memory corners $late_corner/$early_corner, [llength $memory_cells] memories, [llength $other_cells] other sequential cells, constraints $::env(CHECK_SDC)"
puts "memory derates: late delay [expr {max(1.10, 1.05 * [dict get $late_ratios delay])}], early delay [expr {min(0.90, 0.95 * [dict get $early_ratios delay])}], setup [expr {max(1.0, [dict get $late_ratios setup])}], hold [dict get $early_ratios hold]"

# the scaled figures on one macro of each size
foreach size {fakeram_256x128 fakeram_256x64} {
  set cell [lindex [get_cells -filter "ref_name == $size"] 0]
  puts "=== $size [get_full_name $cell]: clock to output (setup), setup and hold at its inputs"
  report_checks -from $cell -path_delay max -format full -digits 1
  report_checks -from $cell -path_delay min -format full -digits 1
  report_checks -to $cell -path_delay max -format full -digits 1
  report_checks -to $cell -path_delay min -format full -digits 1
}

# failing endpoints by class
set path_limit 50000
proc class_paths {label kind from to} {
  global path_limit
  set options [list -path_delay $kind -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] >= $path_limit} {
    error "$label: $path_limit failing paths or more, the count is cut"
  }
  set worst_path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack \
    {*}[expr {$from ne "" ? [list -from $from] : {}}] {*}[expr {$to ne "" ? [list -to $to] : {}}]] 0]
  if {$worst_path eq ""} {
    puts [format "class %-22s %-5s no path" $label $kind]
    return
  }
  puts [format "class %-22s %-5s failing endpoints %5d, worst %7.1f ps, %s -> %s" $label $kind [llength $paths] \
    [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]] \
    [get_full_name [get_property $worst_path endpoint]]]
}

foreach kind {max min} {
  class_paths memory_to_memory $kind $memory_cells $memory_cells
  class_paths memory_to_register $kind $memory_cells $other_cells
  class_paths register_to_memory $kind $other_cells $memory_cells
  class_paths register_to_register $kind $other_cells $other_cells
  class_paths whole_design $kind "" ""
}

# worst path of each class, stage by stage
foreach kind {max min} {
  foreach {label from to} [list memory_to_memory $memory_cells $memory_cells memory_to_register $memory_cells $other_cells \
                                register_to_memory $other_cells $memory_cells] {
    puts "=== worst $label $kind"
    report_checks -from $from -to $to -path_delay $kind -format full -digits 1 -fields {fanout cap slew}
  }
}
