source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spare_reach.tcl]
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

# macros and their halos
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

proc in_keepout {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return ""
}

# Global placement leaves some port drivers over the macros, next to their pins on the north edge.
# Such a cell is taken at the nearest point beside the macros, where the detailed placer puts it.
proc beside_keepouts {x y} {
  global core
  if {[in_keepout $x $y] eq ""} {
    return [list $x $y]
  }
  set best {}
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set px $x
    set py $y
    while {[set box [in_keepout $px $py]] ne ""} {
      lassign $box x0 y0 x1 y1
      set px [expr {$dx < 0 ? $x0 - 1 : ($dx > 0 ? $x1 + 1 : $px)}]
      set py [expr {$dy < 0 ? $y0 - 1 : ($dy > 0 ? $y1 + 1 : $py)}]
    }
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
      continue
    }
    set moved [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $moved < [lindex $best 0]} {
      set best [list $moved $px $py]
    }
  }
  return [lrange $best 1 2]
}

# placed logic, those in the pin channels included
proc placed_cells {} {
  global block
  set cells {}
  foreach cell [spare_reach_cells $block] {
    lassign $cell name x y
    lappend cells [list $name {*}[beside_keepouts $x $y]]
  }
  return $cells
}
set cells [placed_cells]

# grid points of the core, off the macros and their halos, that have placed cells in their own
# square; every cell of a kept square lies within one pitch of its point
set x_origin [expr {[$core xMin] + $pitch / 2}]
set y_origin [expr {[$core yMin] + $pitch / 2}]
foreach cell $cells {
  lassign $cell name x y
  set column [expr {int(floor(($x - [$core xMin]) / double($pitch)))}]
  set row [expr {int(floor(($y - [$core yMin]) / double($pitch)))}]
  incr occupied($column,$row)
}
set points {}
set grid_points 0
set empty_points 0
for {set column 0} {$x_origin + $column * $pitch < [$core xMax]} {incr column} {
  for {set row 0} {$y_origin + $row * $pitch < [$core yMax]} {incr row} {
    set x [expr {$x_origin + $column * $pitch}]
    set y [expr {$y_origin + $row * $pitch}]
    if {[in_keepout $x $y] ne ""} {
      continue
    }
    incr grid_points
    if {![info exists occupied($column,$row)]} {
      incr empty_points
      continue
    }
    lappend points [list $x $y]
    set kept($column,$row) 1
  }
}

# cells beyond one pitch of every kept point: those in the pin channels and in squares whose point
# falls on a macro
proc covered {x y} {
  global points pitch
  foreach point $points {
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $pitch} {
      return 1
    }
  }
  return 0
}
set uncovered {}
foreach cell $cells {
  lassign $cell name x y
  set column [expr {int(floor(($x - [$core xMin]) / double($pitch)))}]
  set row [expr {int(floor(($y - [$core yMin]) / double($pitch)))}]
  if {[info exists kept($column,$row)]} {
    continue
  }
  if {![covered $x $y]} {
    lappend uncovered [list $x $y]
  }
}
set uncovered_cells [llength $uncovered]

# The free area of each pin channel is covered whole, because repair later puts buffers along the
# channel's wires where global placement left none.
set sample [expr {3 * $dbu}]
set channel_samples 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
    for {set y [expr {[$box yMin] + $sample / 2}]} {$y < [$box yMax]} {incr y $sample} {
      if {[in_keepout $x $y] ne ""} {
        continue
      }
      if {![covered $x $y]} {
        lappend uncovered [list $x $y channel]
        incr channel_samples
      }
    }
  }
}

# added clusters: for the northmost uncovered point, the free point within one pitch of it that
# covers the most uncovered points, the nearest of equals; the cluster's rows must clear the halos
proc cluster_free {x y} {
  global core dbu
  set x0 [expr {$x - 5 * $dbu}]
  set x1 [expr {$x + 5 * $dbu}]
  set y0 [expr {$y - $dbu}]
  set y1 [expr {$y + $dbu}]
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 0
    }
  }
  return 1
}
set step [expr {2 * $dbu}]
set added 0
set channel_clusters {}
while {[llength $uncovered] > 0} {
  set uncovered [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $uncovered]]
  lassign [lindex $uncovered 0] fx fy kind
  set best {}
  for {set dx -$pitch} {$dx <= $pitch} {incr dx $step} {
    for {set dy -$pitch} {$dy <= $pitch} {incr dy $step} {
      set px [expr {$fx + $dx}]
      set py [expr {$fy + $dy}]
      set offset [expr {abs($dx) + abs($dy)}]
      if {$offset > $pitch || ![cluster_free $px $py]} {
        continue
      }
      set count 0
      foreach cell $uncovered {
        if {abs([lindex $cell 0] - $px) + abs([lindex $cell 1] - $py) <= $pitch} {
          incr count
        }
      }
      if {$best eq "" || $count > [lindex $best 0] || ($count == [lindex $best 0] && $offset < [lindex $best 3])} {
        set best [list $count $px $py $offset]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 128 "no free point for a cluster within $spare_pitch um of\
 [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] um"
  }
  lassign $best count px py
  lappend points [list $px $py]
  if {$kind eq "channel"} {
    lappend channel_clusters [expr {[llength $points] - 1}]
  }
  incr added
  set rest {}
  foreach cell $uncovered {
    if {abs([lindex $cell 0] - $px) + abs([lindex $cell 1] - $py) > $pitch} {
      lappend rest $cell
    }
  }
  set uncovered $rest
}
utl::info FLW 129 "[llength $cells] placed cells; $grid_points grid points off the macros, $empty_points of them\
 without logic; $added clusters added for $uncovered_cells cells and $channel_samples points of the pin channels\
 beyond one pitch"

# one cluster a point; inputs and flip-flop data on the cluster's low tie, the flip-flops wait for
# the chains and the tree
set cluster_rows 4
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

  foreach inst $insts {
    set name [[$inst getMaster] getName]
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
    lappend spares $inst
  }

  # Four rows centered on the point, so that the cluster's spread costs little reach in any direction.
  # The widest cells go first, each to the shortest row, and a row runs from its narrowest cell to its
  # widest, because the reach is measured to a cell's origin.
  set by_width {}
  foreach inst $insts {
    lappend by_width [list [[$inst getMaster] getWidth] $inst]
  }
  set rows [lrepeat $cluster_rows {}]
  set widths [lrepeat $cluster_rows 0]
  foreach entry [lsort -integer -decreasing -index 0 $by_width] {
    lassign $entry width inst
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $row [linsert [lindex $rows $row] 0 $inst]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  set row 0
  foreach members $rows width $widths {
    set left [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation $left [expr {$y + ($row - $cluster_rows / 2) * $row_height}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr row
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

# reach: every placed cell, those in the pin channels included, within the stage's bound of a spare
# of each type
set reach [expr {round($spare_stage_reach * $dbu)}]
lassign [spare_reach [placed_cells] [spare_clusters $block] $reach] worst idle
set farthest 0
dict for {type cell} $worst {
  lassign $cell distance name
  utl::info FLW 125 [format "farthest cell from a spare %-8s %6.2f um, %s" $type [expr {$distance / double($dbu)}] $name]
  set farthest [expr {max($farthest, $distance)}]
}
# a cluster added for a pin channel waits for the buffers that repair puts along the channel's wires
set idle [lmap cluster $idle {expr {$cluster in $channel_clusters ? [continue] : $cluster}}]
utl::info FLW 118 "[llength $idle] of [llength $points] clusters without a placed cell within $spare_stage_reach um,\
 [llength $channel_clusters] of the clusters added for the pin channels left out"
if {$farthest > $reach} {
  utl::error FLW 126 "a cell lies [expr {$farthest / double($dbu)}] um from the nearest spare of a type, over $spare_stage_reach um"
}
if {[llength $idle] > 0} {
  utl::error FLW 119 "clusters [join $idle {, }] stand where no placed cell lies within $spare_stage_reach um"
}

save_stage 4_spares
