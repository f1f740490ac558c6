# cells that a patch may have to reach: every placed standard cell but the spares, fill, decap and taps
proc spare_reach_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lappend cells [list [$inst getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Spare clusters by the names that the spares stage gives, each as the center of its cells' box, the
# box, and a dict of type to origins. A clk_cfg cluster's second flip-flop is left out, because a
# patch on clk_core cannot use it.
proc spare_clusters {block} {
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_(\S+)$} [$inst getName] -> cluster index type]} {
      continue
    }
    if {![$inst isPlaced]} {
      continue
    }
    lappend found($cluster) [list $index $type {*}[$inst getLocation]]
  }
  set clusters {}
  foreach cluster [lsort -integer [array names found]] {
    set members [dict create]
    set box {}
    foreach spare [lsort -integer -index 0 $found($cluster)] {
      lassign $spare index type x y
      if {$type eq "SDFHx1" && [dict exists $members $type]} {
        continue
      }
      dict lappend members $type [list $x $y]
      if {$box eq ""} {
        set box [list $x $y $x $y]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lassign $box x0 y0 x1 y1
    lappend clusters [list $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $box $members]
  }
  return $clusters
}

# For each spare type the farthest cell from its nearest spare of that type, and the clusters with
# no cell within reach of their center. Distances are Manhattan, between origins, in database units.
# Clusters are visited in the order of their box's distance from the cell, and the search stops once
# no remaining box can be nearer than the worst type so far, so the result is exact.
proc spare_reach {cells clusters reach} {
  set types {}
  foreach cluster $clusters {
    foreach type [dict keys [lindex $cluster 4]] {
      if {$type ni $types} {
        lappend types $type
      }
    }
  }
  foreach type $types {
    dict set worst $type {0 ""}
  }
  set reached [lrepeat [llength $clusters] 0]

  foreach cell $cells {
    lassign $cell name x y
    set order {}
    set index 0
    foreach cluster $clusters {
      lassign $cluster number cx cy box
      if {abs($x - $cx) + abs($y - $cy) <= $reach} {
        lset reached $index 1
      }
      lassign $box x0 y0 x1 y1
      lappend order [list [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}] $index]
      incr index
    }

    set nearest [dict create]
    set bound inf
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry distance index
      if {$distance >= $bound} {
        break
      }
      dict for {type origins} [lindex $clusters $index 4] {
        foreach origin $origins {
          lassign $origin sx sy
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {![dict exists $nearest $type] || $distance < [dict get $nearest $type]} {
            dict set nearest $type $distance
          }
        }
      }
      if {[dict size $nearest] == [llength $types]} {
        set bound [tcl::mathfunc::max {*}[dict values $nearest]]
      }
    }

    dict for {type distance} $nearest {
      if {$distance > [lindex [dict get $worst $type] 0]} {
        dict set worst $type [list $distance $name]
      }
    }
  }

  set idle {}
  foreach cluster $clusters flag $reached {
    if {!$flag} {
      lappend idle [lindex $cluster 0]
    }
  }
  return [list $worst $idle]
}
