source [file join [file dirname [info script]] load.tcl]
load_stage 4_spares
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 50 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flip-flops by location: columns across the die, then rows within each column
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flop_count [llength $flops]
set short_length [expr {$flop_count / $scan_chains}]
set long_chains [expr {$flop_count % $scan_chains}]
set chain_rows [expr {$scan_chains / $scan_chain_columns}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$short_length + ($chain < $long_chains ? 1 : 0)}]
}

set regions {}
set flops [lsort -real -index 1 $flops]
set start 0
for {set column 0} {$column < $scan_chain_columns} {incr column} {
  set chain_ids {}
  set column_count 0
  for {set row 0} {$row < $chain_rows} {incr row} {
    set chain [expr {$column * $chain_rows + $row}]
    lappend chain_ids $chain
    incr column_count [lindex $lengths $chain]
  }
  set column_flops [lsort -real -index 2 [lrange $flops $start [expr {$start + $column_count - 1}]]]
  incr start $column_count
  set row_start 0
  foreach chain $chain_ids {
    set length [lindex $lengths $chain]
    lappend regions $chain [lrange $column_flops $row_start [expr {$row_start + $length - 1}]]
    incr row_start $length
  }
}

# within a region: up the west half and down the east half, in bands that alternate direction,
# so that both ends of the chain lie near the south edge
proc snake {members upward} {
  global scan_band_height
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {int([lindex $member 2] / $scan_band_height)}] $member
  }
  set order {}
  set band_keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set band_keys [lreverse $band_keys]
  }
  set flip 0
  foreach key $band_keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {$flip} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set flip [expr {!$flip}]
  }
  return $order
}

# register clocks, to keep a chain from ending on a register that another clock's logic reads
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clock [get_full_name $cell] [get_name $clock]
  }
}

proc read_by_other_clock {inst} {
  global register_clock
  set name [get_full_name [get_cells [$inst getName]]]
  if {![dict exists $register_clock $name]} {
    return 0
  }
  set own [dict get $register_clock $name]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach reader [get_fanout -from $output -flat -only_cells -endpoints_only] {
    set reader_name [get_full_name $reader]
    if {$reader_name eq "" || $reader_name eq $name || ![dict exists $register_clock $reader_name]} {
      continue
    }
    if {[dict get $register_clock $reader_name] ne $own} {
      return 1
    }
  }
  return 0
}

# Flip-flops behind one clock gate follow each other in a chain, in the order of the first of them:
# a link between two gated branches has their skew against its hold, and stitched by location alone
# such links took 6,245 hold buffers.
proc by_clock_branch {order} {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [concat {*}[dict values $groups]]
}
set chains {}
dict for {chain members} $regions {
  set members [lsort -real -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
  set order [by_clock_branch [lmap member $order {lindex $member 0}]]
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [read_by_other_clock [lindex $order $tail]]} {
    incr tail -1
  }
  if {$tail < 0} {
    utl::error FLW 51 "chain $chain has no register that may end it"
  }
  if {$tail != [llength $order] - 1} {
    set last [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] [list $last]]
    utl::info FLW 52 "chain $chain ends on [$last getName], which only its own clock reads"
  }
  dict set chains $chain $order
}

# stitch: scan_in[i], each QN into the next SI, the last QN through a buffer to scan_out[i]
dict for {chain order} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [output_net $inst QN]
  }
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loaded 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set tail [lindex $order end]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [$tail getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 53 [format "chain %2d: %d flip-flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [$tail getName]]
}

# scan enable tree: a trunk buffer for each chain, leaf buffers for groups of scan inputs along it
# buffers and inverter pairs that placement put on the enable are taken out first, and the tree is
# kept from later repairs, which rebuilt it up to ten levels deep
proc enable_sinks {net inverted} {
  global enable_buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      lappend enable_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[enable_sinks [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    } elseif {$inverted} {
      utl::error FLW 55 "[$inst getName] reads the scan enable inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set enable_net [port_net $scan_enable_port]
set enable_buffers {}
set sinks [enable_sinks $enable_net 0]
set other_loads {}
foreach iterm $sinks {
  $iterm disconnect
  if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend other_loads $iterm
  }
}
foreach buffer $enable_buffers {
  set nets {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $buffer
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
set leaf_master [$db findMaster $scan_enable_buffer]
set trunk_master [$db findMaster $scan_enable_trunk_buffer]
set leaf_count 0
set leaf_places {}
set enable_tree {}
dict for {chain order} $chains {
  set trunk_net [odb::dbNet_create $block "${scan_enable_port}_chain_$chain"]
  set pins [lmap inst $order {$inst findITerm SE}]
  set chain_x 0.0
  set chain_y 0.0
  set groups 0
  for {set first 0} {$first < [llength $pins]} {incr first $scan_enable_group} {
    set group [lrange $pins $first [expr {$first + $scan_enable_group - 1}]]
    set leaf_net [odb::dbNet_create $block "${scan_enable_port}_chain_${chain}_$groups"]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      $pin connect $leaf_net
      lassign [center [$pin getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set leaf [odb::dbInst_create $block $leaf_master "${scan_enable_port}_leaf_${chain}_$groups"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $leaf setPlacementStatus PLACED
    dict set leaf_places $leaf_net [list $x $y]
    lappend enable_tree $leaf_net $leaf
    set chain_x [expr {$chain_x + $x}]
    set chain_y [expr {$chain_y + $y}]
    incr groups
    incr leaf_count
  }
  set trunk [odb::dbInst_create $block $trunk_master "${scan_enable_port}_trunk_$chain"]
  [$trunk findITerm A] connect $enable_net
  [$trunk findITerm Y] connect $trunk_net
  lappend enable_tree $trunk_net $trunk
  $trunk setLocation [expr {int($chain_x / $groups * 1000)}] [expr {int($chain_y / $groups * 1000)}]
  $trunk setPlacementStatus PLACED
}
# clock gate test enables join the nearest leaf, since the gates gather where their registers do
foreach iterm $other_loads {
  lassign [center [$iterm getInst]] x y
  set best {}
  set best_distance 1e9
  dict for {leaf_net place} $leaf_places {
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
foreach object $enable_tree {
  $object setDoNotTouch 1
}
check_supplies -floorplanning
utl::info FLW 54 "$flop_count scan flip-flops in $scan_chains chains of $short_length to [expr {$short_length + ($long_chains > 0)}];\
 $scan_enable_port drives $scan_chains trunk and $leaf_count leaf buffers, and [llength $other_loads] other loads,\
 in place of [llength $enable_buffers] buffers"

save_stage 5_scan_stitch
