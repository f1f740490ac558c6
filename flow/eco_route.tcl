source [file join [file dirname [info script]] load.tcl]
set eco_dir $::env(ECO_BUILD)

if {$::env(ECO_ROUTE_STEP) eq "route"} {
  # every other net is a special net here, whose wires the router keeps as they are
  read_def $eco_dir/10_eco_held.def
  set_routing_layers -signal $eco_layers
  global_route -verbose
  detailed_route -output_drc $eco_dir/11_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  write_def $eco_dir/11_eco_routed.def
} else {
  # the patched database with the new wires spliced in; the final stage times it
  read_def $eco_dir/11_eco_route.def
  write_db $eco_dir/11_eco_route.odb
}
