source [file join [file dirname [info script]] load.tcl]
load_stage 6_detail_place
set_dont_use $dont_use_cells
set backend_dir $::env(BACKEND_BUILD)

# timing scenes: both modes at the slow and the fast corner
set fast_libs $::env(BACKEND_FAST_LIBS)
set mode_sdcs [list func $sdc_file shift $::env(BACKEND_SHIFT_SDC)]
foreach lib $fast_libs {
  read_liberty $lib
}
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  read_sdc $sdc
}
set_mode func
set_wire_values

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# Every port that switches meets a buffer, as sign-off asks. Inputs that reach anything but one
# buffer get one beside their pin, kept from later repairs; buffer_ports passes over inputs under
# case analysis, so it serves only the outputs, and only where one still has none.
set port_buffer BUFx4_ASAP7_75t_L
set core [$block getCoreArea]
set unbuffered_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $clock_net} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    incr unbuffered_outputs
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000) / 1000.0}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
  set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name input_buffer -net_name input]
}
if {$unbuffered_outputs} {
  buffer_ports -outputs -buffer_cell $port_buffer
}
detailed_placement

# the memories leave the clock net while the tree is built, and join its leaves afterwards
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
utl::info FLW 100 "[llength $memory_pins] memory clock pins taken off $clock_port for the tree"

# tree of SLVT buffers, which keep the insertion delay under 350 ps; the bound on skew leaves room
# for routing within the 80 ps target
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_cluster_size 30
set clock_trunk_layers M5-M6
# M5 and M6 take no double width (their width tables step from 0.024 to 0.12 um and from 0.032 to
# 0.16 um, with cuts as wide), so the trunk rule doubles the spacing alone
create_ndr -name clock_trunk -spacing {M5:M6 *2}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -apply_ndr none

# trunk nets drive only tree cells, leaf nets reach the registers; the gates start subtrees of their own
set trunk_nets {}
set leaf_drivers {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set trunk 1
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {![regexp {^(BUF|INV|ICG)} $master]} {
      set trunk 0
    } elseif {![string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  } elseif {$driver ne ""} {
    lappend leaf_drivers $driver
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
route_nets_on_layers $clock_trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]
utl::info FLW 101 "[llength $trunk_nets] trunk nets on $clock_trunk_layers under clock_trunk, [llength $leaf_drivers] leaf drivers"

# Each memory is clocked from the net that feeds the leaf driver nearest the mouth of its pin
# channel, through two buffers: one at the mouth drives the wire up the channel, on M7 for its low
# resistance, and one beside the clock pin at the north edge of the macro drives the pin's 25 fF.
# The memory is then clocked about with its neighbours, and no trunk net carries the long wire.
set memory_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set memory_clock_layer M7
set wall_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wall_bottom [expr {min($wall_bottom, [[$inst getBBox] yMin])}]
  }
}

proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $output
    } elseif {[$pin isInputSignal]} {
      $pin connect $input
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set index 0
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  set pin_box [$iterm getBBox]
  set memory_box [$memory getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
    set buffer_x [expr {$pin_x - 2000 - [$memory_clock_buffer getWidth]}]
  } else {
    set buffer_x [expr {$pin_x + 2000}]
  }
  set mouth_y [expr {$wall_bottom - 3000}]
  set pin_y [expr {[$pin_box yMin] - 1000}]

  set nearest ""
  set nearest_distance 0
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $mouth_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 102 "no leaf driver of $clock_port to clock [$memory getName]"
  }
  set feed ""
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }

  set channel_net [add_clock_buffer memory_clock_channel_$index $memory_clock_buffer $feed $buffer_x $mouth_y]
  route_nets_on_layers $memory_clock_layer [get_nets [$channel_net getName]]
  set pin_net [add_clock_buffer memory_clock_$index $memory_clock_buffer $channel_net $buffer_x $pin_y]
  $iterm connect $pin_net
  incr index
}
global_connect
detailed_placement

report_cts

# port budgets follow the tree from here on
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  read_sdc $sdc
}
set_mode func
set_propagated_clock [all_clocks]

# Repairs go by global routes. Placement estimates put the memories' clock up to 70 ps later than
# the routed layout does, and hold repair then pads every memory input for that skew.
use_extraction_rules $::env(BACKEND_RCX_RULES)
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

# setup at the slow corner, hold at both; the memories' inputs ask 50 ps of hold
set setup_margin 0
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach row [cts::measure -by_clock] {
  utl::info FLW 104 [format "%s: registers and memories clocked %.1f to %.1f ps, largest slew %.1f ps" \
    [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 4]]
}
write_db $backend_dir/7_cts.odb
