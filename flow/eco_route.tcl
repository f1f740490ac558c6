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
} elseif {$::env(ECO_ROUTE_STEP) eq "load"} {
  # the patched database with the new wires spliced in; the final stage times it
  # A DEF holds no layer resistance, which the base's database keeps from the kit's wire values of
  # its stages. Set the values again before the database is written, or extraction finds no via
  # resistance and reads every clock pin about 6 ps late.
  read_def $::env(ECO_LOAD_DEF)
  set_wire_values
  write_db $::env(ECO_LOAD_DB)
} elseif {$::env(ECO_ROUTE_STEP) eq "arrivals"} {
  # clock arrivals at SS with the final stage's extraction, at every register and memory clock pin
  read_db $::env(ECO_ARRIVALS_DB)
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set output $::env(ECO_ARRIVALS)
  extract_parasitics -ext_model_file $::env(BACKEND_RCX_RULES)
  write_spef $output.spef
  read_spef $output.spef

  set stream [open $output.new w]
  foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      set node 0
      foreach output_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output_pin]} {
          set node 1
        }
      }
      puts $stream [join [list $clock [get_full_name $pin] [get_property $pin arrival_max_rise] $node] \t]
    }
  }
  close $stream
  file delete $output.spef
  file rename -force $output.new $output
} else {
  utl::error FLW 151 "unknown step $::env(ECO_ROUTE_STEP)"
}
