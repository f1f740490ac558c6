# commands of laypnr's own that the layout scripts reach through these procedures

# the extraction rules that laypnr's estimates after global routing are fitted to
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# a net routed within a range of layers
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# the router's own extraction for timing, which the ECO once used, kept for correlation
proc extract_router_wires {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}

# earliest and latest clock arrival at the registers and memories, and the largest slew, by clock
proc clock_arrivals_by_clock {} {
  return [cts::measure -by_clock]
}

# setup repair's effort: at high it goes on where the clock is out of reach, closing every end that it
# can, pays more area for time and rebuilds cones from their own leaves alone; every port keeps its
# buffer, which that repair would otherwise take out where it does not pay
proc apply_repair_effort {effort} {
  if {$effort eq "high"} {
    set_opt_config -effort high -close_reachable 1 -area_per_period 10 -keep_cones 1 -keep_port_buffers 1
  } elseif {$effort ne "normal"} {
    error "setup repair effort $effort is neither normal nor high"
  }
}
