source [file join [file dirname [info script]] load.tcl]
set backend_dir $::env(BACKEND_BUILD)
set step $::env(BACKEND_ROUTE_STEP)
read_db $backend_dir/[dict get {global 7_cts detailed 8_global_route} $step].odb
set_dont_use $dont_use_cells

# timing scenes, with the tree built
read_timing_scenes
set_wire_values
use_extraction_rules $::env(BACKEND_RCX_RULES)

# global route, judged before the detailed route starts
if {$step eq "global"} {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -congestion_report_file $backend_dir/8_route_congestion.rpt -verbose

  # repair on global routes
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  set setup_margin 0
  set hold_margin 10
  global_route -start_incremental
  repair_design
  apply_repair_effort $setup_repair_effort
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $backend_dir/8_route_congestion.rpt

  estimate_parasitics -global_routing
  set report [open $backend_dir/8_global_route.rpt w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $report [format "%-10s setup wns %7.1f ps, tns %10.1f ps, hold wns %6.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  close $report
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $backend_dir/8_global_route.rpt
  write_db $backend_dir/8_global_route.odb
} else {
  # ASAP7 has no antenna rules, so this counts what a rule deck with them would see
  check_antennas

  # detailed route
  detailed_route -output_drc $backend_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1

  # fill
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement

  write_db $backend_dir/8_route.odb
}
