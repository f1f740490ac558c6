source [file join [file dirname [info script]] load.tcl]
load_stage 5_scan_stitch
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
apply_repair_effort $setup_repair_effort
repair_timing -setup {*}$setup_repair_options
detailed_placement
check_placement -verbose
check_constraints $build_dir/6_detail_place_constraints.rpt 0
check_supplies

save_stage 6_detail_place
write_def $build_dir/6_detail_place.def

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report [open $build_dir/6_detail_place_timing.rpt w]
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts $report [format "wns %.1f ps\ntns %.1f ps" $worst $total]
close $report
report_checks -path_delay max -group_path_count $worst_path_count -format end >> $build_dir/6_detail_place_timing.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $build_dir/6_detail_place_timing.rpt

# worst slack by unit, from the endpoint's top-level instance
set endpoints {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)[./]} $name -> top_instance]} {
    lappend endpoints $top_instance $pin
  } else {
    lappend endpoints top $pin
  }
}
foreach port [all_outputs] {
  lappend endpoints ports $port
}
set units [dict create]
foreach {unit endpoint} $endpoints {
  set slack [get_property $endpoint slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= 0} {
    continue
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0.0]
  }
  lassign [dict get $units $unit] unit_worst count unit_total
  dict set units $unit [list [expr {min($unit_worst, $slack)}] [incr count] [expr {$unit_total + $slack}]]
}
set report [open $build_dir/6_detail_place_units.rpt w]
puts $report [format "%-28s %10s %10s %8s" unit "wns (ps)" "tns (ps)" endpoints]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] unit_worst count unit_total
  puts $report [format "%-28s %10.1f %10.1f %8d" $unit $unit_worst $unit_total $count]
}
close $report

# area and threshold voltage shares
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cell_area 0.0
set macro_area 0.0
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr instances
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set summary [open $build_dir/6_detail_place_summary.rpt w]
puts $summary [format "core %.1f um2, cells with taps %.1f um2, macros %.1f um2, utilization %.2f%% (target %.0f%%)" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $utilization_target]
puts $summary [format "%d instances, %d SLVT (%.1f%%)" $instances $slvt [expr {100.0 * $slvt / $instances}]]
puts $summary [format "setup wns %.1f ps, tns %.1f ps" $worst $total]
close $summary

# congestion seen by a trial global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/6_detail_place_congestion.rpt -verbose
