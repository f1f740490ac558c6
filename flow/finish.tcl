source [file join [file dirname [info script]] load.tcl]
set backend_dir $::env(BACKEND_BUILD)
read_db $backend_dir/$::env(BACKEND_FINAL_SOURCE).odb

# the database and the DEF go out before extraction, which drops the router's patches
write_db $backend_dir/final.odb
write_def $backend_dir/final.def

# the netlist leaves out taps and fill, which have no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $backend_dir/final.v

# timing scenes, and the constraints of each mode as timed
read_timing_scenes
foreach mode {func shift} {
  write_sdc -mode $mode $backend_dir/${design}_$mode.sdc
}

# ASAP7's rules hold one extraction model, which serves every corner
extract_parasitics -ext_model_file $::env(BACKEND_RCX_RULES)
write_spef $backend_dir/$design.spef
read_spef $backend_dir/$design.spef

set report [open $backend_dir/final_timing.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "%-10s setup wns %7.1f ps, tns %10.1f ps, hold wns %6.1f ps, tns %8.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $report
report_checks -path_delay max -scenes func_slow -group_path_count $worst_path_count -format end >> $backend_dir/final_timing.rpt
report_checks -path_delay min -scenes func_fast -group_path_count $worst_path_count -format end >> $backend_dir/final_timing.rpt
report_checks -path_delay max -scenes func_slow -fields {slew capacitance fanout} -digits 1 >> $backend_dir/final_timing.rpt
report_clock_latency >> $backend_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $backend_dir/final_timing.rpt
