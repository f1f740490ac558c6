# the specification's limits on the power grid's share of routing tracks, in percent
set track_share_limit {M6 20.0 M7 35.0}
set supply_nets {VDD VSS}

source [file join [file dirname [info script]] load_layout.tcl]
load_layout "grid tracks" CHECK_DEF
set def_file $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# a track is taken where a strap, with its spacing, covers the track's centre line
set failures 0
foreach {layer limit} $track_share_limit {
  set tech_layer [$tech findLayer $layer]
  set track_grid [$block findTrackGrid $tech_layer]
  if {$track_grid eq "NULL"} {
    puts "FAIL grid tracks: $def_file has no tracks on $layer"
    exit 2
  }
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]

  set spans {}
  foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "FAIL grid tracks: $def_file has no net $net_name"
      exit 2
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} {
          continue
        }
        # only straps along the layer's direction take whole tracks
        if {$vertical && [$wire getDY] < [$wire getDX]} {
          continue
        }
        if {!$vertical && [$wire getDX] < [$wire getDY]} {
          continue
        }
        if {$vertical} {
          lappend spans [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
        } else {
          lappend spans [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
        }
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]

  set total 0
  set taken 0
  foreach track [lsort -integer $tracks] {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      if {[lindex $span 0] >= $track} {
        break
      }
      if {$track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  if {$total == 0} {
    puts "FAIL grid tracks: no $layer track inside the core"
    exit 2
  }
  set share [expr {100.0 * $taken / $total}]
  if {$share <= $limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%s grid tracks %s: %d of %d tracks, %.1f%% (limit %.0f%%)" $verdict $layer $taken $total $share $limit]
}
exit [expr {$failures > 0}]
