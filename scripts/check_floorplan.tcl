source [file join [file dirname [info script]] .. flow load.tcl]

# the specification's floorplan and scan targets
set target_aspect 1.6
set target_utilization 48.0
set target_chains 16
set target_top_layer M7
set target_track_share {M6 20.0 M7 35.0}
set target_groups [dict get {
  tlsrx {context candidate key iv hash}
  tlsrx_s8 {candidate_west context candidate_east key iv hash}
} $design]
set target_macros [dict get {tlsrx 9 tlsrx_s8 11} $design]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set stage [expr {[info exists ::env(LAYOUT_CHECK_STAGE)] ? $::env(LAYOUT_CHECK_STAGE) : "6_detail_place"}]
if {![file exists $build_dir/$stage.odb]} {
  utl::error FLW 90 "no database $build_dir/$stage.odb"
}
load_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / 1000.0}]
}

# settings against the targets
set die_width [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
verdict "settings outline" [expr {abs($die_width / $die_height - $target_aspect) < 0.01}] \
  [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
verdict "settings utilization" [expr {$utilization_target == $target_utilization}] "target $utilization_target%"
verdict "settings chains" [expr {$scan_chains == $target_chains}] "$scan_chains chains"
set top_index [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] 1]
  verdict "settings $kind layers" [expr {[[$tech findLayer $top] getRoutingLevel] <= $top_index}] $range
}
dict for {layer limit} $target_track_share {
  verdict "settings $layer share" [expr {[dict get $track_share_limit $layer] <= $limit}] \
    "flow limit [dict get $track_share_limit $layer]%, target $limit%"
}

# outline and utilization of the database
set width [um [$die dx]]
set height [um [$die dy]]
verdict outline [expr {abs($width / $height - $target_aspect) < 0.01}] [format "%.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $target_utilization + 0.5}] \
  [format "%.2f%% of %.0f um2 (cells and taps %.0f, macros %.0f), target %.0f%%" $utilization $core_area $cell_area $macro_area $target_utilization]

# macro wall: groups west to east on the north edge, mirrored columns facing shared channels
set wall_grid [expr {round($macro_pin_grid * 1000)}]
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  set group ""
  foreach {name master pattern count stack} $wall_groups {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      set group $name
      break
    }
  }
  dict lappend columns [$box xMin] [list $inst $group]
}
set order {}
set orientation_ok 1
set north_ok 1
set detail {}
set index 0
foreach x [lsort -integer [dict keys $columns]] {
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  set column_top 0
  foreach member [dict get $columns $x] {
    lassign $member inst group
    if {[lindex $order end] ne $group} {
      lappend order $group
    }
    if {[$inst getOrient] ne $expected} {
      set orientation_ok 0
      lappend detail "[$inst getName] [$inst getOrient]"
    }
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
    if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
      set orientation_ok 0
      lappend detail "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  if {$column_top > [$core yMax] || [$core yMax] - $column_top >= $wall_grid} {
    set north_ok 0
  }
  incr index
}
verdict "macro order" [expr {$order eq $target_groups && [llength $macros] == $target_macros}] "[llength $macros] macros, west to east: $order"
verdict "macro orientation" $orientation_ok "[dict size $columns] columns alternate MY and R0 $detail"
verdict "macro wall" $north_ok "every column ends within $macro_pin_grid um of the core's north edge"

# keep-outs: no cell inside a macro's halo; soft blockages over every channel
set halo [expr {int($macro_halo * 1000)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict "macro halos" [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict "channel blockages" [expr {$soft == [dict size $columns] / 2}] "$soft soft blockages for [expr {[dict size $columns] / 2}] channels"

# pins by edge
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {return west}
      if {[$box xMax] >= [$die xMax]} {return east}
      if {[$box yMin] <= [$die yMin]} {return south}
      if {[$box yMax] >= [$die yMax]} {return north}
    }
  }
  return none
}
set misplaced {}
set corner_x 0
set reset_x 0
set test_x 1e12
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $bterm]
  set box [$bterm getBBox]
  switch -glob -- $name {
    in_* {set want west}
    out_* {set want east}
    axi_* - evt_* - cfg_phase {set want north}
    rst_* {
      set want south
      set reset_x [expr {max($reset_x, [$box xMax])}]
    }
    scan_* - test_mode {
      set want south
      set test_x [expr {min($test_x, [$box xMin])}]
    }
    clk_core {
      set want [expr {[$box xMin] - [$die xMin] < 10000 && [$box yMin] - [$die yMin] < 10000 ? $edge : "southwest corner"}]
      set corner_x [$box xMin]
    }
    default {set want "a named edge"}
  }
  if {$edge ne $want} {
    lappend misplaced "$name on $edge, wants $want"
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
verdict "reset pins" [expr {$corner_x < $reset_x && $reset_x <= $test_x}] \
  [format "clock at %.2f, resets up to %.2f, test ports from %.2f um" [um $corner_x] [um $reset_x] [um $test_x]]

# scan chains, traced from scan_in[i] through buffers to scan_out[i]
proc next_stops {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  return $stops
}
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clock [get_full_name $cell] [get_name $clock]
  }
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
set lengths {}
set chain_faults {}
set visited [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set last ""
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops ([llength $stops] loads)"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited [$object getName]]} {
      lappend chain_faults "chain $chain loops at [$object getName]"
      break
    }
    dict set visited [$object getName] $chain
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  if {$last ne ""} {
    set name [get_full_name [get_cells [$last getName]]]
    set own [expr {[dict exists $register_clock $name] ? [dict get $register_clock $name] : ""}]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach reader [get_fanout -from $output -flat -only_cells -endpoints_only] {
      set reader_name [get_full_name $reader]
      if {$reader_name ne "" && $reader_name ne $name && [dict exists $register_clock $reader_name] &&
          [dict get $register_clock $reader_name] ne $own} {
        lappend chain_faults "chain $chain ends on $name, which $reader_name reads on another clock"
        break
      }
    }
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flip-flops, $plain_flops without scan"
verdict "scan chains" [expr {[llength $chain_faults] == 0 && [dict size $visited] == $scan_flops && $longest - $shortest <= 1}] \
  "[dict size $visited] of $scan_flops flops in $target_chains chains of $shortest to $longest"
foreach fault $chain_faults {
  puts "  $fault"
}

# scan enable: a buffer tree reaches every scan input
proc enable_tree {net depth inverted} {
  global enable_fanout enable_depth enable_sinks enable_inverted
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          enable_tree [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ ($kind eq "INV")}]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      if {$inverted} {
        incr enable_inverted
      } else {
        incr enable_sinks
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
  set enable_depth [expr {max($enable_depth, $depth)}]
}
set enable_fanout 0
set enable_depth 0
set enable_sinks 0
set enable_inverted 0
enable_tree [[$block findBTerm $scan_enable_port] getNet] 0 0
verdict "scan enable" [expr {$enable_sinks >= $scan_flops && $enable_inverted == 0 && $enable_fanout <= 2 * $scan_enable_group && $enable_depth > 0}] \
  "$enable_sinks scan inputs behind $enable_depth levels of buffers, largest fanout $enable_fanout, $enable_inverted inverted"

# routing layers: nothing routed, pinned or strapped above M7
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_index} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_index} {
        incr high_shapes
      }
    }
  }
}
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index} {
    lappend high_layers [$layer getName]
  }
}
verdict "routing layers" [expr {[$block getMaxRoutingLayer] <= $top_index && $high_shapes == 0}] \
  "routing up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], $high_shapes shapes above $target_top_layer\
 (layers above it in the technology, unused: [expr {[llength $high_layers] ? $high_layers : "none"}])"

# the grid's track shares
dict for {layer limit} $target_track_share {
  set tech_layer [$tech findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set track_grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $tech_layer} {
          lappend spans [expr {$vertical ? [$wire xMin] : [$wire yMin]}] [expr {$vertical ? [$wire xMax] : [$wire yMax]}]
        }
      }
    }
  }
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach {from to} $spans {
      if {$track > $from - $reach && $track < $to + $reach} {
        incr taken
        break
      }
    }
  }
  set share [expr {100.0 * $taken / $total}]
  verdict "$layer grid share" [expr {$share <= $limit}] [format "%.1f%% of %d tracks, limit %.0f%%" $share $total $limit]
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $stage"
  exit 1
}
puts "check_floorplan: all checks passed on $stage"
