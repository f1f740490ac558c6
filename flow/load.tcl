source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# kit views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# the kit's wire values; clock wires as on the trunk's layer
proc set_wire_values {} {
  global rc_file clock_wire_layer
  source $rc_file
  set_wire_rc -clock -layer $clock_wire_layer
}

proc load_stage {name} {
  global build_dir sdc_file
  read_db $build_dir/$name.odb
  read_sdc $sdc_file
  set_wire_values
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
