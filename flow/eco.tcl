source [file join [file dirname [info script]] load.tcl]
set backend_dir $::env(BACKEND_BUILD)
read_db $backend_dir/8_route.odb
set_dont_use $dont_use_cells

# timing scenes, on extracted wires
read_timing_scenes
set_wire_values
extract_router_wires $::env(BACKEND_RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Margins from the correlation of this extraction with sign-off's over sign-off's 50 worst endpoints
# of each kind: setup read 2.0 to 13.1 ps worse here (mean 9.4), so it needs no margin; hold read
# 0.1 to 6.7 ps better (mean 5.3, sigma 2.0), so hold is padded to the mean and three sigma.
set setup_margin 0
set hold_margin 12
remove_fillers
global_route -start_incremental
repair_design
apply_repair_effort $setup_repair_effort
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options

# flip-flops at the end of paths still short take their SLVT twin, whose setup time is about 7 ps
# less; repair sizes gates but keeps the registers, and the slot loop's last picoseconds lie there
set db [ord::get_db]
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    continue
  }
  set twin [$db findMaster [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
  if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
    $inst swapMaster $twin
  }
}
report_worst_slack -max

repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires to redo: the nets of changed or moved cells, and those named by the router's last violations
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set cells [dict size $touched]
set channel [open $backend_dir/8_route_drc.rpt r]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet [string map {\\ ""} $name]]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
close $channel
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 110 "[llength $changed] cells new or resized, wires of [dict size $touched] nets to route again ($cells from cells, [expr {[dict size $touched] - $cells}] from violations)"
global_route -end_incremental

# detailed route and fill
detailed_route -output_drc $backend_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $backend_dir/9_eco.odb
