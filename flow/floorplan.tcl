source [file join [file dirname [info script]] load.tcl]

read_verilog $netlist_file
link_design $design
read_constraints
set_wire_values

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
# M2 tracks follow the cell rows, seven to a row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# macro wall
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]

set columns {}
foreach {group master pattern count stack} $wall_groups {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  foreach name $found {
    foreach {other_group other_master other_pattern other_count other_stack} $wall_groups {
      if {$other_group eq $group} {
        break
      }
      if {$other_master eq $master && [regexp $other_pattern $name]} {
        utl::error FLW 1 "$name matches both $other_group and $group"
      }
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 2 "macro group $group: found [llength $found] of $count ($master, $pattern)"
  }
  dict set macro_groups $group $found
  for {set first 0} {$first < $count} {incr first $stack} {
    lappend columns [lrange $found $first [expr {$first + $stack - 1}]]
  }
}
# the west column of each pair is mirrored, so that both face the channel between them; an odd
# last column is mirrored too and faces the free strip at the east end
set wall_top [expr {floor($core_top / $macro_pin_grid + 1e-6) * $macro_pin_grid}]
set x $core_left
set column_index 0
foreach column $columns {
  set orientation [expr {$column_index % 2 == 0 ? "MY" : "R0"}]
  set y $wall_top
  foreach name $column {
    set inst [$block findInst $name]
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set y [expr {$y - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y - $stack_gap}]
  }
  set x [expr {$x + $width}]
  if {$column_index % 2 == 0} {
    set x [expr {$x + $channel_width}]
  }
  incr column_index
}
set wall_right $x

# every macro inside the core, on the manufacturing grid, clear of the others
set macros {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 6 "[$inst getName] leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    utl::error FLW 7 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 8 "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
set wall_bottom $core_top
foreach inst $macros {
  set wall_bottom [expr {min($wall_bottom, [[$inst getBBox] yMin] / 1000.0)}]
}
utl::info FLW 4 [format "macro wall %.2f um wide, %.2f um free at the east end, band %.2f um tall" \
  [expr {$wall_right - $core_left}] [expr {$core_right - $wall_right}] [expr {$wall_bottom - [$core yMin] / 1000.0}]]

# rows, taps, keep-outs
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages over the pin channels keep logic out of them until repair needs the room
set column_index 0
set previous_right 0
foreach column $columns {
  set inst [$block findInst [lindex $column 0]]
  set box [$inst getBBox]
  if {$column_index % 2 == 1} {
    set blockage [odb::dbBlockage_create $block $previous_right [expr {int(($wall_bottom - $channel_mouth_depth) * 1000)}] \
      [$box xMin] [$core yMax]]
    $blockage setSoft
  }
  set previous_right [$box xMax]
  incr column_index
}

# pins by edge
set ports_in {}
set ports_out {}
set ports_north {}
set ports_reset {}
set ports_test {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch -glob -- $name {
    in_* {lappend ports_in $name}
    out_* {lappend ports_out $name}
    axi_* - evt_* - cfg_phase {lappend ports_north $name}
    rst_* {lappend ports_reset $name}
    scan_* - test_mode {lappend ports_test $name}
    default {
      if {$name ne $clock_port} {
        utl::error FLW 5 "port $name has no edge"
      }
    }
  }
}
# The pins keep the order along each edge of release 1.4's slice, from its final layout, so that
# a chip can take either product on the same wiring order.
set pin_order {}
set pin_layers {}
set order_options {}
if {$pin_order_file ne ""} {
  set stream [open [file join [file dirname [info script]] $pin_order_file]]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
      lappend pin_order [lindex $line 1]
      dict set pin_layers [lindex $line 1] [lindex $line 2]
    }
  }
  close $stream
  set order_options {-group -order}
}
proc in_pin_order {ports} {
  global pin_order
  if {![llength $pin_order]} {
    return $ports
  }
  set ordered [lmap name $pin_order {expr {[lsearch -exact $ports $name] >= 0 ? $name : [continue]}}]
  if {[llength $ordered] != [llength $ports]} {
    utl::error FLW 9 "the pin order names [llength $ordered] of [llength $ports] ports of a group"
  }
  return $ordered
}

set band_top [expr {$wall_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [in_pin_order $ports_in] -region left:[format %.2f [expr {[$core yMin] / 1000.0}]]-[format %.2f $band_top] {*}$order_options
set_io_pin_constraint -pin_names [in_pin_order $ports_out] -region right:* {*}$order_options
# the north ports serve the configuration registers and event queue at the east end
set north_start [expr {[[[$block findInst [lindex [dict get $macro_groups $north_pin_group] 0]] getBBox] xMin] / 1000.0}]
set_io_pin_constraint -pin_names [in_pin_order $ports_north] -region top:[format %.2f $north_start]-[format %.2f $core_right] {*}$order_options
set_io_pin_constraint -pin_names [in_pin_order $ports_reset] -region bottom:[lindex $reset_span 0]-[lindex $reset_span 1] {*}$order_options
place_pin -pin_name $clock_port -layer M5 -location $clock_pin_location -force_to_die_boundary

# scan ports below the columns of the chains that they serve, west to east
set core_width [expr {$core_right - $core_left}]
set chain_rows [expr {$scan_chains / $scan_chain_columns}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [expr {$chain / $chain_rows}]
  set row [expr {$chain % $chain_rows}]
  set column_middle [expr {$core_left + ($column + 0.5) * $core_width / $scan_chain_columns}]
  set step [expr {$scan_pin_step * (1 + 2 * $row)}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$column_middle - $step}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$column_middle + $step}] 0] -force_to_die_boundary
}
set ports_test [lsearch -all -inline -not -regexp $ports_test {^scan_(in|out)}]
if {[llength $pin_order]} {
  # each of the other test ports lies between the same two scan pins as in the slice
  foreach name $ports_test {
    set index [lsearch -exact $pin_order $name]
    set bounds {}
    foreach neighbour [list [lindex $pin_order [expr {$index - 1}]] [lindex $pin_order [expr {$index + 1}]]] {
      if {![string match scan_* $neighbour]} {
        utl::error FLW 10 "$name lies beside $neighbour in the pin order, not between two scan pins"
      }
      set box [[lindex [[$block findBTerm $neighbour] getBPins] 0] getBBox]
      lappend bounds [format %.2f [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
    }
    set_io_pin_constraint -pin_names [list $name] -region bottom:[join $bounds -]
  }
} else {
  set_io_pin_constraint -pin_names $ports_test -region bottom:[lindex $reset_span 1]-[format %.2f $core_right]
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# The pin placer keeps the order but picks one layer an edge, so each pin moves, where it stands, to the
# slice's layer for it. Neighbours stand at least two tracks of the coarser layer apart.
set moved_pins 0
dict for {name layer} $pin_layers {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    # the supply pins come with the grid
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] eq $layer} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr moved_pins
}
if {[llength $pin_layers]} {
  utl::info FLW 11 "$moved_pins pins moved to the slice's layer for them"
}

save_stage 1_floorplan
