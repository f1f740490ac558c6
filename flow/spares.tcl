source [file join [file dirname [info script]] load.tcl]
load_stage 4_place
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
  global db spare_vt
  set master [$db findMaster $name$spare_vt]
  if {$master eq "NULL"} {
    utl::error FLW 120 "no master $name$spare_vt"
  }
  return $master
}

proc inputs_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# clock roots: the clk_core port's net, and the divider gate's output for clk_cfg
set core_clock [[$block findBTerm $clock_port] getNet]
set cfg_clock NULL
foreach inst [$block getInsts] {
  if {[string match *divider* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set cfg_clock [[$inst findITerm GCLK] getNet]
  }
}
if {$core_clock eq "NULL" || $cfg_clock eq "NULL"} {
  utl::error FLW 121 "no root net for clk_core or clk_cfg"
}

# the clk_cfg area: the box around the gates and registers that the divided clock reaches
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend sinks $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  return $sinks
}
set cfg_box {}
foreach inst [clock_sinks $cfg_clock] {
  lassign [$inst getLocation] x y
  if {$cfg_box eq ""} {
    set cfg_box [list $x $y $x $y]
  } else {
    lassign $cfg_box x0 y0 x1 y1
    set cfg_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
utl::info FLW 122 "clk_cfg area [lmap value $cfg_box {expr {$value / double($dbu)}}] um"

# grid points off the macros and their halos
set core [$block getCoreArea]
set pitch [expr {int($spare_pitch * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set wall [lindex $keepouts 0]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set wall [list [expr {min($x0, [lindex $wall 0])}] [expr {min($y0, [lindex $wall 1])}] \
    [expr {max($x1, [lindex $wall 2])}] [expr {max($y1, [lindex $wall 3])}]]
}
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
      }
    }
    if {$free} {
      lappend points [list $x $y]
    }
  }
}

# one cluster a point: its cells in short rows of 4 um around the point, inputs and flip-flop data
# on the cluster's low tie; the flip-flops wait for the chains and the tree
set row_height [expr {int(0.27 * $dbu)}]
set spares {}
set spare_flops {}
set cluster 0
set cfg_flops 0
foreach point $points {
  lassign $point x y
  set names $spare_cells
  lappend names $spare_flop $spare_tie_low $spare_tie_high
  lassign $cfg_box x0 y0 x1 y1
  set in_cfg [expr {$x >= $x0 - $pitch && $x <= $x1 + $pitch && $y >= $y0 - $pitch && $y <= $y1 + $pitch}]
  if {$in_cfg} {
    lappend names $spare_flop
    incr cfg_flops
  }

  set insts {}
  set flops 0
  foreach name $names {
    set inst [odb::dbInst_create $block [find_master $name] "spare_${cluster}_[llength $insts]_$name"]
    lappend insts $inst
  }
  set low_net [odb::dbNet_create $block "spare_${cluster}_low"]
  set tie_low [lindex $insts end-[expr {$in_cfg ? 2 : 1}]]
  [$tie_low findITerm L] connect $low_net

  set offset 0
  set row 0
  foreach inst $insts {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDF* $name]} {
      [$inst findITerm D] connect $low_net
      [$inst findITerm CLK] connect [expr {$flops == 0 ? $core_clock : $cfg_clock}]
      incr flops
      lappend spare_flops $inst
    } elseif {![string match TIE* $name]} {
      foreach iterm [inputs_of $inst] {
        $iterm connect $low_net
      }
    }
    if {![string match SDF* $name]} {
      $inst setDoNotTouch 1
    }
    $inst setLocation [expr {$x - 4 * $dbu + $offset}] [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    if {$offset > 4 * $dbu} {
      set offset 0
      incr row
    }
    lappend spares $inst
  }
  incr cluster
}
utl::info FLW 123 "$cluster spare clusters, [llength $spares] cells, [llength $spare_flops] flip-flops, $cfg_flops of them on clk_cfg"
if {$cfg_flops < $spare_cfg_flops} {
  utl::error FLW 127 "$cfg_flops spare flip-flops on clk_cfg, fewer than $spare_cfg_flops"
}

# the open tie of every revision bit beside the one in use, both kept from repair
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {u_revision\W.*bits\W+(\d+)\W+(high|low)\W+u_tie_(high|low)$} [$inst getName] -> bit level tie]} {
    continue
  }
  $inst setDoNotTouch 1
  if {$level eq $tie} {
    dict set used $bit $inst
  } else {
    dict set open $bit $inst
  }
}
foreach bit [dict keys $used] {
  set inst [dict get $used $bit]
  lassign [$inst getLocation] x y
  [dict get $open $bit] setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  [dict get $open $bit] setPlacementStatus PLACED
  incr pairs
}
if {$pairs != 8} {
  utl::error FLW 124 "found $pairs revision tie pairs, expected 8"
}

# spread: every placed cell within reach of a spare of each type, measured to the spares of the
# four nearest clusters; the second flip-flop of a clk_cfg cluster is not counted, nor are the
# port drivers and memory clock cells in the pin channels between the macros
set reach [expr {$spare_reach * $dbu}]
set clusters {}
foreach point $points {
  lappend clusters [dict create]
}
foreach inst $spares {
  regexp {^spare_(\d+)_\d+_(\S+)$} [$inst getName] -> index type
  set members [lindex $clusters $index]
  if {![dict exists $members $type]} {
    dict set members $type [$inst getLocation]
    lset clusters $index $members
  }
}
set types [dict keys [lindex $clusters 0]]
set worst 0
set worst_inst ""
set channel_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $wall x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1 && $y >= $y0} {
    incr channel_cells
    continue
  }
  set near {}
  foreach point $points members $clusters {
    lappend near [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $members]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 3]
  foreach type $types {
    set nearest inf
    foreach candidate $near {
      lassign [dict get [lindex $candidate 1] $type] sx sy
      set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst "[$inst getName] ($type)"
    }
  }
}
utl::info FLW 125 "farthest cell from a spare of one type: [expr {$worst / double($dbu)}] um, $worst_inst;\
 $channel_cells cells in the macro channels not counted"
if {$worst > $reach} {
  utl::error FLW 126 "a cell lies [expr {$worst / double($dbu)}] um from the nearest spare of a type, over $spare_reach um: $worst_inst"
}

save_stage 4_spares
