source [file join [file dirname [info script]] load.tcl]
set eco_dir $::env(ECO_BUILD)

if {$::env(ECO_ROUTE_STEP) eq "route"} {
  # clock nets and nets above M5 are special nets here, whose wires the router keeps as they
  # are; the touched nets are marked for the incremental route by taking their pins off and on
  read_def $eco_dir/10_eco_held.def
  set_routing_layers -signal $eco_layers
  set stream [open $eco_dir/patch_nets.txt]
  set patch_nets [split [string trim [read $stream]] \n]
  close $stream
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $patch_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/11_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

  set stream [open $eco_dir/11_eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  if {$violations > 0} {
    utl::error FLW 150 "$violations violations after the detailed route of the patch"
  }
  write_def $eco_dir/11_eco_routed.def
} else {
  # the patched database with the new wires spliced in; the final stage times it
  read_def $eco_dir/11_eco_route.def
  write_db $eco_dir/11_eco_route.odb
}
