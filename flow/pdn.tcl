source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M7 upright, M6 across; supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays put V6 cuts 34 nm apart, under the 45 nm that the rule deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macros: M5 straps across their M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] -spacing [dict get $macro_m5_strap spacing] \
  -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies -floorplanning

# share of routing tracks taken by the grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
foreach {layer limit} $track_share_limit {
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
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} {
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
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {100.0 * $taken / $total}]
  utl::info FLW 20 [format "grid takes %d of %d %s tracks, %.1f%% (limit %.0f%%)" $taken $total $layer $share $limit]
  if {$share > $limit} {
    utl::error FLW 21 "$layer track share over its limit"
  }
}

save_stage 2_pdn
