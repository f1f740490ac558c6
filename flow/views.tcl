source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set backend_dir $::env(BACKEND_BUILD)
set view $::env(BACKEND_VIEW)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# the abstract needs no timing
if {$view eq "abstract"} {
  read_db $backend_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $backend_dir/$design.lef
} else {
  # one corner a session: with several loaded, every model gets the slow clock-to-output
  foreach lib $::env(BACKEND_VIEW_LIBS) {
    read_liberty $lib
  }
  read_db $backend_dir/final.odb

  # the view's constraints leave out the port drivers, which the model would count into every arc
  set ::clock_tree_built 1
  read_sdc $::env(BACKEND_VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $backend_dir/$design.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $backend_dir/${design}_$view.lib
}
